# pin-dense cells
# Clusters of OA222x2 (seven pins on twelve sites) and its smaller kin in the packer rows and the window held
# 30% of the detailed route's markers in 1% of the die (route trial mid), so each of them keeps a free site
# on both sides. The legalizer keeps the padding only within a session, so every stage that legalizes sets it.
set dense_masters {}
foreach flavour $vt_flavours {
    foreach cell {OA222x2 OA22x2 OA211x2} {
        lappend dense_masters ${cell}_ASAP7_75t_$flavour
    }
}
set_placement_padding -masters $dense_masters -left 1 -right 1
