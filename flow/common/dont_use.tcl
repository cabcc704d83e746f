# DFFHQx4 has no scan twin, the xp and x1p cells are too weak for this clock, and
# scan flops and clock gates are placed only by the scan swap and the RTL wrappers.
set_dont_use {
  DFFHQx4_ASAP7_75t_*
  DFFLQx4_ASAP7_75t_*
  *x1p*_ASAP7_75t_*
  *xp*_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  ICG*_ASAP7_75t_*
}
