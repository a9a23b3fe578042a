# the slice's own tree by its view: the mean of its earliest and latest
# register at a 40 ps edge on its clock pin
proc view_insertion { path } {
  set file [open $path]
  set text [read $file]
  close $file
  set sum 0.0
  foreach kind {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"\)} $kind]
    if { ![regexp $pattern $text -> values] } {
      return 0.0
    }
    set values [split $values ,]
    set sum [expr { $sum + [lindex $values [expr { min(4, [llength $values] - 1) }]] }]
  }
  return [expr { $sum / 2 }]
}
