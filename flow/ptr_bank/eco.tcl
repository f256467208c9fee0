source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/common/eco.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_split.tcl
source $::env(PROJECT_ROOT)/flow/common/eco_round.tcl
load_design eco_start.odb eco_start.sdc

# CELLS BEFORE THE ROUND
set block [ord::get_db_block]
set before [eco_cells $block]

# GLOBAL ROUTES
remove_fillers
eco_global_route
global_route -start_incremental

# SRAM CLOCKS
# clock_attach_srams (flow/common/clock.tcl) feeds each SRAM's clock buffer from the input net of the buffers one
# level above the register leaves, so that the SRAM clock would lead the leaves by a buffer stage. On the routed bank
# the buffer, loaded with the SRAM's clock pins and their wire (50 fF), took about as long as the two stages it
# stands beside: on the worst path at SS the position RAM's clock pin was reached at 237.6 ps and the capture flop's
# at 221.6 ps (run record "Layout repairs 5"). Read paths from the SRAMs held 243 of the 400 worst setup endpoints
# at SS, 147 of them under 30 ps, while the paths into the SRAMs kept 630 ps of setup and 12.5 ps of hold at FF.
# Each SRAM buffer is therefore fed one level higher, from the input net of the clock buffer that fed it, so that the
# SRAM clock comes about a stage earlier: the read paths gain setup and the SRAM inputs gain hold.
set fed 0
set fed_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_sram_* [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set driver ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || [$driver findITerm A] eq "NULL"} {
    utl::error FLW 922 "The clock net of [$inst getName] is not driven by a clock tree buffer."
  }
  set upper [[$driver findITerm A] getNet]
  lappend fed_nets [[$input getNet] getName] [$upper getName]
  $input disconnect
  $input connect $upper
  incr fed
}
if {$fed == 0} {
  utl::error FLW 923 "The bank has no SRAM clock buffers to feed."
}
utl::info FLW 924 "Fed $fed SRAM clock buffers one level higher on the tree."
# The clock nets that lost or gained an SRAM buffer are timed on their estimate from placement, not on the
# extraction, which knows them without the new loads: on the extraction, the round repaired hold to +10.03 ps and
# the reroute's extraction read -5.02 ps at FF, on shift paths into registers below the clock net that had gained
# six SRAM buffers (run record "Layout repairs 6").
eco_spef_without $::env(RESULTS_DIR)/eco_start.spef $::env(RESULTS_DIR)/eco_start_fed.spef [lsort -unique $fed_nets]

# REPAIR
eco_repair $::env(RESULTS_DIR)/eco_start_fed.spef $::env(PROJECT_ROOT)/constraints/ptr_bank_func.sdc $::env(FLOW_SDC)

# LEGALIZATION
set changed [eco_legalize $block $before]
utl::info FLW 940 "ECO changed or added [llength $changed] cells."

# REROUTE
# The clock port's tree keeps the spacing rule until here (design review T28); it comes off before the ECO route.
# Every signal net of the bank is routed again from the round's global route, not only the nets that the round
# touched. A route that kept the other nets' wires stopped on a pin without an access point (DRT-1231) beside the
# changes, on another pin in each session, after iterations of about 30 minutes each, where the flow's route of the
# whole bank from its guides converged in 14 iterations and 79 minutes (run record "Layout repairs 4").
utl::info FLW 907 "ECO touched [dict size [eco_touched_nets $changed]] nets; every signal net is routed again."
set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signal_nets [$net getName] $net
  }
}
eco_reroute_global $block $signal_nets 941
