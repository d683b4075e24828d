# Filler in every gap, in the threshold flavor of its row's implant: the placer needs a filler for
# each of LVT, RVT and SLVT. The kit's fillers have no Liberty, so they are named as masters.
proc place_fillers {} {
  set masters {}
  foreach vt {L R SL} {
    lappend masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $masters
}
