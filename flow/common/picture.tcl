# An error would leave the viewer waiting, so every error ends the session.
if {[catch {
  source flow/common/lef.tcl
  foreach lef [split [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]] {
    read_lef $lef
  }
  read_def $::env(PICTURE_DEF)

  # The M1 and M2 rails would cover the cells, so the picture leaves out the
  # lower layers and shows cells, macros, pins and the straps from M5 up.
  foreach layer {M1 M2 M3 M4 V1 V2 V3 V4} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  save_image -width 1600 $::env(PICTURE_PNG)
} message]} {
  puts stderr "picture: $message"
  exit 1
}
exit 0
