# Scan flop swap, sourced by the flow right after the floorplan

# The kit's scan_replace fails on ASAP7, so each DFFHQN flop is rebuilt here as the SDFH cell of
# the same drive and flavour, under the same name. Both drive only QN, so the functional netlist
# keeps its polarity. SE goes to scan_en, and SI waits on a tie-low until stitching.
# The work runs inside a proc, so that none of its variables lands in the flow's global scope.

# Registers left out of scan: the clock controllers' own, and the first stage of every reset
# synchronizer (u_reset_core, u_reset_smp, u_reset_ahb and the observers in the other domains).
# Flat names hold '.' or an escaped '/' between levels, so they are matched without escapes.
set ::scan_unscanned_patterns {
  u_occ_core[./]*
  u_occ_smp[./]*
  u_reset_*[./]*stage1*
}

proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Sort every register
  set swap_list {}
  set kept [dict create]
  set unknown {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set matched ""
    foreach pattern $::scan_unscanned_patterns {
      if {[string match $pattern $name]} {
        set matched $pattern
        break
      }
    }
    if {$matched ne ""} {
      dict lappend kept $matched $name
    } elseif {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_[A-Z]+$} $master]} {
      lappend swap_list $inst
    } elseif {![string match SDF* $master]} {
      lappend unknown "$name ($master)"
    }
  }
  if {[llength $unknown]} {
    utl::error FLW 901 "scan swap: [llength $unknown] registers have no SDFH twin and are not on the unscanned list: [lrange $unknown 0 9]"
  }
  foreach pattern $::scan_unscanned_patterns {
    if {![dict exists $kept $pattern]} {
      utl::error FLW 902 "scan swap: no register matches the unscanned pattern $pattern"
    }
  }

  set scan_enable [$block findBTerm scan_en]
  if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    utl::error FLW 903 "scan swap: no net on port scan_en"
  }
  set scan_enable_net [$scan_enable getNet]

  # One tie-low for every 64 flops, so that no single net spans the die in global placement
  set tie_fanout 64
  set tie_count 0
  set swapped [dict create]
  set index 0
  foreach inst $swap_list {
    set name [$inst getName]
    regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavour
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      utl::error FLW 904 "scan swap: SDFH${drive}_ASAP7_75t_$flavour is not in the libraries"
    }

    if {$index % $tie_fanout == 0} {
      set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$flavour] scan_si_tie_$tie_count]
      set tie_net [odb::dbNet_create $block scan_si_tie_$tie_count]
      [$tie findITerm L] connect $tie_net
      incr tie_count
    }

    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    if {$placed} {
      $scan_flop setOrient $orient
      $scan_flop setLocation {*}$location
      $scan_flop setPlacementStatus PLACED
    }
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    [$scan_flop findITerm SI] connect $tie_net
    dict incr swapped [$twin getName]
    incr index
  }

  # Report
  dict for {master count} $swapped {
    utl::report "scan swap: $count x $master"
  }
  utl::report "scan swap: [llength $swap_list] flops swapped, $tie_count tie-low cells on SI"
  dict for {pattern names} $kept {
    utl::report "scan swap: [llength $names] unscanned under $pattern"
  }
}

scan_swap
