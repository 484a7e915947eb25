# Routing layers: signals up to the settings' top layer, TopMetal2 free

set top_layer [[[[ord::get_db] getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
set allowed [lindex [split $signal_layers -] 1]
rule routing_layers [expr {$top_layer eq $allowed}] "signals up to $top_layer, settings $signal_layers"

set chip_layer 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr chip_layer
      }
    }
  }
}
rule chip_layer_free [expr {$chip_layer == 0}] "$chip_layer supply shapes on TopMetal2"
