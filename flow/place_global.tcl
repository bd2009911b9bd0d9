# Placement, first part: global placement and scan stitch

source [file dirname [info script]]/setup.tcl

load_design 2_floorplan.odb
load_sdc $func_sdc
set_flow_layers
set_dont_use $dont_use_cells

# Synthesis buffers go, so that the placer sees the real nets and repair_design rebuffers.
# Only ABC's own instances are taken, since a kit buffer named in the RTL must stay.
set synthesis_buffers {}
foreach inst [get_cells -hierarchical *] {
  set name [get_full_name $inst]
  if {[regexp {(^|/)_[0-9]+_$} $name] && [get_property [get_property $inst liberty_cell] is_buffer]} {
    lappend synthesis_buffers $inst
  }
}
puts "Removing [llength $synthesis_buffers] synthesis buffers"
if {[llength $synthesis_buffers] > 0} {
  remove_buffers $synthesis_buffers
}

# Ties: Yosys leaves one per module
foreach {cell port} [list $tie_low_cell L $tie_high_cell H] {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$port
}

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary_suffix

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_pad_global -pad_right $place_pad_global

# Synchronizer stages stand together, beside the stage that takes the first one's output. The
# placer pulls a first stage toward its asynchronous source: on one placement it put the hclk
# side's core reset synchronizer 130 um south of its second stage, and the hclk leaf that reached
# it had a clock-pin slew of 98.5 ps at TT. The source's wire has a loose bound, the clock none.
proc next_register {inst} {
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  for {set hop 0} {$hop < 3 && $net ne "NULL"} {incr hop} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        return $load
      }
      if {[regexp {^(BUF|INV)} $master]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set next [$out getNet]
          }
        }
      }
    }
    set net $next
  }
  return "NULL"
}

set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp $synchronizer_first_stage [$inst getName]]} {
    continue
  }
  set next [next_register $inst]
  if {$next eq "NULL"} {
    error "synchronizer stage [$inst getName] feeds no register"
  }
  lassign [$next getLocation] x y
  $inst setLocation $x $y
  incr moved
}
puts "Synchronizer first stages moved beside their next stage: $moved"

source [file dirname $flow_dir]/scripts/region_density.tcl
report_region_density $reports_dir/region_density.txt

# The stitch edits the database under the timer, so repair starts in a fresh session
if {[file exists $flow_dir/scan_stitch.tcl]} {
  source $flow_dir/scan_stitch.tcl
}
write_db $build_dir/3_1_global_place.odb
