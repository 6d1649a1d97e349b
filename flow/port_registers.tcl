# clock pins of the registers that start or end a path at a port
proc port_registers {} {
  set pins {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    if {[get_property $pin is_port]} continue
    foreach clock_pin [get_pins -of_objects [get_property $pin instance]] {
      if {[get_property $clock_pin is_register_clock]} { dict set pins [get_full_name $clock_pin] $clock_pin }
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin is_port]} continue
    dict set pins [get_full_name $pin] $pin
  }
  return [dict values $pins]
}
