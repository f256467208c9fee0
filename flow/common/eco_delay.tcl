# HOLD AT THE PIN
# Each register data pin with less than hold_margin ps of hold, and at least setup_min ps of setup, gets a delay
# buffer of the given master ahead of it only, at the pin, named prefix_N. Returns the count.
proc eco_delay_pins {block master_name setup_min hold_margin prefix message_id} {
  set master [[ord::get_db] findMaster $master_name]
  set delayed 0
  foreach pin [all_registers -data_pins] {
    set hold [get_property $pin slack_min]
    if {$hold eq "INF" || $hold >= $hold_margin || [get_property $pin slack_max] < $setup_min} {
      continue
    }
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    while {[$block findInst ${prefix}_$delayed] ne "NULL"} {
      incr delayed
    }
    eco_buffer_loads $block [$iterm getNet] [list $iterm] $master ${prefix}_$delayed ${prefix}_net_$delayed $x $y
    utl::info FLW $message_id [format "Delay buffer ahead of %s, hold %.2f ps." [get_full_name $pin] $hold]
    incr delayed
  }
  return $delayed
}
