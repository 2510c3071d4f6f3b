# scan inputs on shared drivers
# A chain link whose driver also feeds logic gets hold buffers only as far as
# that logic's setup allows, and where the chain crosses between clock-gate
# branches its SI pins stayed up to 54 ps short. Each SI pin still short after
# a hold pass gets a buffer of its own, so the next pass can delay it alone.
proc isolate_short_scan_inputs {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins "[$inst getName]/SI"]
    if {[get_property $pin slack_min] < 0} {
      insert_buffer -load_pins [list [get_full_name $pin]] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name scan_isolation_$count -net_name scan_isolation_$count
      incr count
    }
  }
  puts "scan isolation: $count SI pins got a buffer of their own"
  return $count
}
