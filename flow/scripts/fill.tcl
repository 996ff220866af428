# Decap first, then filler. Each threshold flavour has its own implant, so every flavour's
# cells are offered.
set fill_masters {}
foreach kind {DECAPx10 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach vt $::env(VT_LIST) {
    lappend fill_masters ${kind}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
