source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_round.tcl
load_design eco_routed.odb eco_start.sdc

# EXTRACTION OF THE REROUTED DATABASE
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_routed.spef
eco_read_extraction $::env(RESULTS_DIR)/eco_routed.spef

# GLOBAL ROUTES
# They only serve the router's callback on a master swap, and no parasitics are estimated from them, so the
# extraction stands for every net.
eco_global_route

# CELLS BEFORE THE SWAPS
set block [ord::get_db_block]
set before [eco_cells $block]

# THRESHOLD SWAPS
# Registers are left alone, so that the shift paths keep the hold slack that the routed round gave them.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/ptr_bank_func.sdc
report_worst_slack -max
report_worst_slack -min
# The resizer estimates the nets of each cell that it swaps from placement, which read this bank's long nets faster
# than their extraction, so its own figure at the end is not the bank's. A swap keeps every wire, so the extraction
# is read again after each pass for the true figure, and a pass runs again while it finds a miss and still swaps.
set_dont_touch [all_registers -cells]
set swapped 0
for {set pass 1} {$pass <= 4} {incr pass} {
  # Pin swaps, cloning and buffering are left out, because the swap list carries masters only: the pin swaps that
  # the sequence made otherwise were never applied to the routed database.
  repair_timing -setup -setup_margin $::env(ECO_VT_SWAP_MARGIN) -sequence "vt_swap" -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -repair_tns 100
  # The swap sequence can still upsize a cell (one NAND2x1 to NAND2x1p5 after the whole bank was routed again in
  # the ECO round), which the routed database cannot take, so such a cell keeps its master from before.
  eco_restore_footprints $block $before
  eco_read_extraction $::env(RESULTS_DIR)/eco_routed.spef
  set count [llength [eco_changes $block $before 917]]
  set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  utl::info FLW 948 "Threshold swap pass $pass: $count cells swapped, worst setup slack [format %.2f $slack] ps on the extraction."
  if {$slack >= 0 || $count == $swapped} {
    break
  }
  set swapped $count
}
unset_dont_touch [all_registers -cells]
report_worst_slack -max
report_worst_slack -min

# SLEW
# The reroute can leave a net over the slew limit that the round's estimate held within it (10 pins at FF, up to
# 0.3259 ns, on one net of 56 loads driven by a BUFx24, run record "Layout repairs 4"). The LVT driver of each pin
# over the limit at either corner, registers aside, goes to its SLVT twin, which has the same footprint and pins.
proc eco_slew_violators {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -corner $corner -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
set db [ord::get_db]
set slew_swaps 0
foreach corner {slow fast} {
  foreach name [eco_slew_violators $corner] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      utl::error FLW 951 "Pin $name of the slew report is not found."
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      set master [$inst getMaster]
      set twin [$db findMaster [regsub {_L$} [$master getName] _SL]]
      if {![$master isSequential] && [string match *_L [$master getName]] && $twin ne "NULL"} {
        $inst swapMaster $twin
        incr slew_swaps
      }
    }
  }
}
utl::info FLW 949 "Swapped $slew_swaps drivers of pins over the slew limit to SLVT."
foreach corner {slow fast} {
  utl::info FLW 950 "[llength [eco_slew_violators $corner]] pins over the slew limit at the $corner corner."
}
report_worst_slack -max
report_worst_slack -min

read_sdc $::env(FLOW_SDC)
report_worst_slack -min

# SWAP LIST
# The resizer removes the detailed wires of every net on a cell that it swaps, so this session only chooses the
# swaps. They are applied to the routed database in a session of their own (eco_vt_apply.tcl).
set count [eco_write_changes $::env(RESULTS_DIR)/eco_vt_swaps.txt $block $before 917]
utl::info FLW 942 "Chose $count threshold swaps."
