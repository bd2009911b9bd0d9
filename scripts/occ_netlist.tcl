# Clock controllers as they stand in the final netlist, with SDF from its parasitics
# Run: OCC_NETLIST=6_final.v OCC_SPEF=6_final.spef OCC_WORK=folder openroad -exit scripts/occ_netlist.tcl

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
set netlist $::env(OCC_NETLIST)
set parasitics $::env(OCC_SPEF)
set work $::env(OCC_WORK)
set top [expr {[info exists ::env(TOP)] && $::env(TOP) ne "" ? $::env(TOP) : "lbt_engine"}]
set corners {SS FF}

# Each controller's PLL port, and the pins that both controllers share
set controllers {
  core {prefix u_occ_core/ module occ_core_cells pll_port clk_core}
  smp  {prefix u_occ_smp/  module occ_smp_cells  pll_port clk_smp}
}
set shared_ports {tclk tclk test_mode test_mode scan_en scan_en}

# Final netlist and parasitics, one scene a corner
define_corners {*}$corners
foreach corner $corners {
  foreach file [concat [stdcell_liberty $corner] [macro_liberty]] {
    read_liberty -corner $corner $file
  }
}
read_lef $tech_lef
foreach lef [concat [stdcell_lefs] [macro_lefs]] {
  read_lef $lef
}
read_verilog $netlist
link_design $top
foreach corner $corners {
  read_spef -corner $corner $parasitics
}

# Port drive and load as in every mode's constraints
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

foreach corner $corners {
  write_sdf -scene $corner -no_timestamp -no_version $work/$top.$corner.sdf
}

set block [ord::get_db_block]

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Verilog identifier for a netlist name, the controller's prefix left off
proc local_name {name prefix} {
  if {[string first $prefix $name] == 0} {
    set name [string range $name [string length $prefix] end]
  }
  return [regsub -all {[^A-Za-z0-9_]} $name _]
}

proc signal_iterms {inst} {
  return [lmap iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set iterm
  }]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The controller's own cells, then every buffer, inverter or tie cell that stands between them
# and a port. Repair and the clock tree stage add such cells without the controller's prefix.
proc collect_cells {block prefix port_map} {
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[string first $prefix [plain_name $inst]] == 0} {
      dict set members [plain_name $inst] $inst
    }
  }
  if {[dict size $members] == 0} {
    error "no cell named $prefix* in the netlist"
  }
  set queue [dict values $members]
  set ports [dict create]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [signal_iterms $inst] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      set bterms [$net getBTerms]
      if {[llength $bterms]} {
        set port [plain_name [lindex $bterms 0]]
        if {![dict exists $port_map $port]} {
          error "[plain_name $inst]/[[$iterm getMTerm] getName] reaches port $port, which the controller has not"
        }
        dict set ports $port 1
        continue
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        error "net [plain_name $net] at [plain_name $inst] has no driver"
      }
      set source [$driver getInst]
      set name [plain_name $source]
      if {[dict exists $members $name]} {
        continue
      }
      set master [[$source getMaster] getName]
      if {![regexp {^(BUF|HB|INV|CKINV|TIE)} $master]} {
        error "[plain_name $inst] is driven by $name ($master), which is neither the controller's nor a buffer"
      }
      dict set members $name $source
      lappend queue $source
    }
  }
  dict for {port name} $port_map {
    if {![dict exists $ports $port]} {
      error "the cells of $prefix* never reach port $port"
    }
  }
  return $members
}

proc write_module {file module prefix members port_map output_net} {
  set net_names [dict create]
  dict for {name inst} $members {
    foreach iterm [signal_iterms $inst] {
      set net [$iterm getNet]
      set net_name [plain_name $net]
      if {[dict exists $net_names $net_name]} {
        continue
      }
      set bterms [$net getBTerms]
      if {[llength $bterms] && [$iterm isInputSignal]} {
        dict set net_names $net_name [dict get $port_map [plain_name [lindex $bterms 0]]]
      } elseif {$net eq $output_net} {
        dict set net_names $net_name clk_out
      } else {
        dict set net_names $net_name net_[local_name $net_name $prefix]
      }
    }
  }
  if {[llength [lsort -unique [dict values $net_names]]] != [dict size $net_names]} {
    error "two nets of $module map to one name"
  }
  if {[llength [lsort -unique [lmap name [dict keys $members] { local_name $name $prefix }]]] != [dict size $members]} {
    error "two cells of $module map to one name"
  }

  set out [open $file w]
  puts $out "// Written by scripts/occ_netlist.tcl from the final netlist, do not edit"
  puts $out "`timescale 1ps/1fs"
  puts $out ""
  puts $out "module $module (pll_clk, tclk, test_mode, scan_en, clk_out);"
  puts $out "  input pll_clk;"
  puts $out "  input tclk;"
  puts $out "  input test_mode;"
  puts $out "  input scan_en;"
  puts $out "  output clk_out;"
  puts $out ""
  foreach name [lsort [dict values $net_names]] {
    if {[string match net_* $name]} {
      puts $out "  wire $name;"
    }
  }
  puts $out ""
  dict for {name inst} $members {
    set connections [lmap iterm [signal_iterms $inst] {
      format ".%s(%s)" [[$iterm getMTerm] getName] [dict get $net_names [plain_name [$iterm getNet]]]
    }]
    puts $out "  [[$inst getMaster] getName] [local_name $name $prefix] ([join $connections {, }]);"
  }
  puts $out "endmodule"
  close $out
}

# SDF names escape the hierarchy divider and brackets
proc sdf_plain {name} {
  return [string map {\\/ / \\[ [ \\] ]} $name]
}

# A pin reference of an INTERCONNECT, as {instance pin} or {"" port}
proc sdf_pin {reference} {
  if {[regexp {^(.*[^\\])/([^/]+)$} $reference -> inst pin]} {
    return [list [sdf_plain $inst] $pin]
  }
  return [list "" [sdf_plain $reference]]
}

# One value per delay: the late one at the slow corner, the early one at the fast corner
proc sdf_values {text late} {
  set values {}
  foreach {-> triple} [regexp -all -inline {\(([^()]*)\)} $text] {
    set numbers [lmap value [split $triple :] { if {$value eq ""} continue; set value }]
    if {[llength $numbers] == 0} {
      lappend values "()"
    } elseif {$late} {
      lappend values "([tcl::mathfunc::max {*}$numbers])"
    } else {
      lappend values "([tcl::mathfunc::min {*}$numbers])"
    }
  }
  return [join $values " "]
}

# The controller's cells keep their unconditional IOPATH delays, and the wires between them and
# from the ports keep their INTERCONNECT delays. Conditional arcs and timing checks are left
# out, because Icarus applies neither.
proc write_sdf_subset {source target module prefix members port_map late} {
  set in [open $source]
  set out [open $target w]
  set interconnects {}
  set cells {}
  set block_lines {}
  set instance ""
  set counts [dict create iopath 0 interconnect 0]
  while {[gets $in line] >= 0} {
    if {$line eq " (CELL"} {
      set block_lines {}
      set instance ""
      continue
    }
    if {[regexp {^  \(INSTANCE ?(.*)\)$} $line -> instance]} {
      set instance [sdf_plain $instance]
      continue
    }
    if {[regexp {^    \(INTERCONNECT (\S+) (\S+) (.*)\)$} $line -> from to values]} {
      lassign [sdf_pin $from] from_inst from_pin
      lassign [sdf_pin $to] to_inst to_pin
      if {![dict exists $members $to_inst]} {
        continue
      }
      if {$from_inst eq ""} {
        if {![dict exists $port_map $from_pin]} {
          continue
        }
        set from_name [dict get $port_map $from_pin]
      } elseif {[dict exists $members $from_inst]} {
        set from_name [local_name $from_inst $prefix]/$from_pin
      } else {
        continue
      }
      lappend interconnects "    (INTERCONNECT $from_name [local_name $to_inst $prefix]/$to_pin [sdf_values $values $late])"
      dict incr counts interconnect
      continue
    }
    if {$instance ne "" && [dict exists $members $instance]} {
      if {[regexp {^    \(IOPATH (\([a-z]+ \S+\)|\S+) (\S+) (.*)\)$} $line -> from to values]} {
        lappend block_lines "    (IOPATH $from $to [sdf_values $values $late])"
        dict incr counts iopath
      } elseif {[regexp {^  \(CELLTYPE } $line]} {
        set celltype $line
      } elseif {$line eq " )" && [llength $block_lines]} {
        lappend cells " (CELL" $celltype "  (INSTANCE [local_name $instance $prefix])" "  (DELAY" "   (ABSOLUTE" \
          {*}$block_lines "   )" "  )" " )"
        set block_lines {}
      }
    } elseif {[regexp {^  \(CELLTYPE } $line]} {
      set celltype $line
    }
  }
  close $in

  puts $out "(DELAYFILE"
  puts $out " (SDFVERSION \"3.0\")"
  puts $out " (DIVIDER /)"
  puts $out " (TIMESCALE 1ps)"
  if {[llength $interconnects]} {
    puts $out " (CELL"
    puts $out "  (CELLTYPE \"$module\")"
    puts $out "  (INSTANCE)"
    puts $out "  (DELAY"
    puts $out "   (ABSOLUTE"
    puts $out [join $interconnects \n]
    puts $out "   )"
    puts $out "  )"
    puts $out " )"
  }
  puts $out [join $cells \n]
  puts $out ")"
  close $out
  return $counts
}

# Controllers
dict for {controller setting} $controllers {
  set prefix [dict get $setting prefix]
  set module [dict get $setting module]
  set port_map [dict merge [list [dict get $setting pll_port] pll_clk] $shared_ports]
  set members [collect_cells $block $prefix $port_map]

  if {![dict exists $members ${prefix}u_output_gate]} {
    error "no output gate ${prefix}u_output_gate"
  }
  set output_gate [dict get $members ${prefix}u_output_gate]
  set output_net [[$output_gate findITerm GCLK] getNet]
  write_module $work/$module.v $module $prefix $members $port_map $output_net

  set own [llength [lmap name [dict keys $members] { if {[string first $prefix $name] != 0} continue; set name }]]
  utl::report "occ netlist: $module, [dict size $members] cells ($own named $prefix*, [expr {[dict size $members] - $own}] on the way from the ports)"

  foreach corner $corners {
    set counts [write_sdf_subset $work/$top.$corner.sdf $work/$module.$corner.sdf $module $prefix $members \
      $port_map [expr {$corner eq "SS"}]]
    utl::report "occ netlist: $module.$corner.sdf, [dict get $counts iopath] cell arcs, [dict get $counts interconnect] wires"
  }
}
