# Hand-off views from the final database, one view a session
# Run: HANDOFF_VIEW=abstract|netlist|func|shift|capture|SS|TT|FF|shift_SS|shift_TT|shift_FF openroad -exit flow/handoff.tcl

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/physical_only.tcl
source [file dirname [info script]]/report.tcl
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set top $::env(TOP)
file mkdir $handoff_dir
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

# Abstract
# With -bloat_occupied_layers every layer that the block uses, M1 to M7, is one obstruction
# over the whole outline, so the top routes nothing across the block.
if {$view eq "abstract"} {
  foreach file [concat [stdcell_liberty SS] [macro_liberty]] {
    read_liberty $file
  }
  read_db $build_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
  exit
}

# Netlist
# Taps and fill have neither Liberty nor model, so they are left out. The GDS holds them.
if {$view eq "netlist"} {
  read_db $build_dir/6_final.odb
  set physical_only [physical_only_masters]
  write_verilog -remove_cells $physical_only $handoff_dir/$top.v
  exit
}

# Mode constraints
# The timer writes each mode's SDC out again once it is read on the final netlist, so that
# integration gets plain numbers in place of the port-budget procedures.
if {$view in {func shift capture}} {
  foreach file [concat [stdcell_liberty SS] [macro_liberty]] {
    read_liberty $file
  }
  read_db $build_dir/6_final.odb
  read_spef $build_dir/6_final.spef
  set ::clock_tree_built 1
  set sdc [file join [file dirname $flow_dir] constraints $view.sdc]
  if {$view eq "shift"} {
    # The port budgets' reference pin is picked with every register clocked, as sign-off picks it
    # (read_shift_sdc). The file then holds scan_en at its port again, as the mode's SDC does.
    set scan_enable_pins [read_shift_sdc $sdc]
    unset_path_exceptions -from [get_ports scan_en]
    unset_case_analysis $scan_enable_pins
    set_case_analysis 1 [get_ports scan_en]
  } else {
    read_sdc $sdc
  }
  write_sdc -no_timestamp $handoff_dir/$top.$view.sdc
  exit
}

# Liberty view of one mode at one corner
# HANDOFF_VIEW is the corner alone for functional mode (SS) and mode_corner for a test mode
# (shift_SS). write_timing_model would count the port driver's cell into every arc, so the driving
# cells of the SDC are not applied here. One corner a session, since with several loaded the fast
# view takes the slow corner's clock-to-output. The writer gives VDD and VSS as plain input pins,
# and the hand-off rule turns them into pg_pin groups afterwards (scripts/liberty_pg_pins.py).
if {![regexp {^(?:(shift|capture)_)?(SS|TT|FF)$} $view -> mode corner]} {
  error "unknown view $view"
}
foreach file [concat [stdcell_liberty $corner] [macro_liberty]] {
  read_liberty $file
}
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_from_sdc
proc set_driving_cell {args} {}
set constraints [file join [file dirname $flow_dir] constraints]
if {$mode eq ""} {
  read_sdc $constraints/func.sdc
} elseif {$mode eq "shift"} {
  # scan_en stays at 1 for the whole shift, and the delivered shift SDC holds it there at the port,
  # so the view gives it no arc, like test_mode. Held at the port in this session, the constant
  # would shut the ICGs' rising arcs, so the SE pins stay held (read_shift_sdc) and the port is cut
  # instead. Left free, it would get setup arcs against clk_core, clk_smp and tclk, into the
  # controllers' scan_en synchronizers among others. The chip times scan_en's paths from the
  # netlist (integration notes, Open items), as make signoff does (scripts/scan_en_timing.tcl).
  read_shift_sdc $constraints/shift.sdc
  set_disable_timing [get_ports scan_en]
} else {
  read_sdc $constraints/$mode.sdc
}
rename set_driving_cell {}
rename set_driving_cell_from_sdc set_driving_cell
set_propagated_clock [all_clocks]

# Clocks that enter at a port
# write_timing_model relates every arc to the port of its register's clock, and leaves out without a
# message each arc whose clock is generated inside the block. Under capture.sdc it wrote arcs for
# tclk alone and left grant_*, smp_* and the scan ports of the core and sample chains bare, so such
# a view is refused here rather than written.
foreach clock [all_clocks] {
  set inside [lmap pin [get_property $clock sources] {
    expr {[get_property $pin is_port] ? [continue] : [get_full_name $pin]}
  }]
  if {[llength $inside] > 0} {
    error "view $view: clock [get_property $clock name] is generated at $inside inside the block, and write_timing_model writes no arc for it"
  }
}

if {$mode eq ""} {
  set library ${top}_[string tolower $corner]
} else {
  set library ${top}_${mode}_[string tolower $corner]
}
write_timing_model -library_name $library $handoff_dir/$library.lib
