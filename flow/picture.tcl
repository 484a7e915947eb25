# Pictures of a stage's DEF, drawn offscreen

set results [file normalize $::env(RESULTS)]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $results/$stage.def

# cells, macros and pins; then the same with the power grid
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $results/$stage.png
save_image -width 2400 -display_option {Nets/Power true} -display_option {Nets/Ground true} \
  $results/${stage}_grid.png

foreach picture [list $results/$stage.png $results/${stage}_grid.png] {
  if {![file exists $picture] || [file mtime $picture] < [file mtime $results/$stage.def]} {
    error "picture: $picture was not written"
  }
}
