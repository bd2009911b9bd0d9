# Kit: platform files, flavours and macros
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# The first flavour gives the flip-flops, ties and clock buffers
set vt_flavours {LVT RVT SLVT}
set primary_suffix L

set macro_masters {fakeram7_128x64 fakeram7_256x32 fakeram_256x128}

proc vt_suffix {flavour} {
  return [string map {VT ""} $flavour]
}

proc stdcell_liberty {corner {flavours ""}} {
  global lib_dir vt_flavours
  if {$flavours eq ""} {
    set flavours $vt_flavours
  }
  set files {}
  foreach flavour $flavours {
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return $files
}

# fakeram views are typical only, so both corners read the same file
proc macro_liberty {} {
  global lib_dir macro_masters
  return [lmap master $macro_masters { format %s/%s.lib $lib_dir $master }]
}

proc stdcell_lefs {} {
  global lef_dir vt_flavours
  return [lmap flavour $vt_flavours { format %s/asap7sc7p5t_28_%s_1x_220121a.lef $lef_dir [vt_suffix $flavour] }]
}

proc macro_lefs {} {
  global lef_dir macro_masters
  return [lmap master $macro_masters { format %s/%s.lef $lef_dir $master }]
}

# Mode pins left free by the flow, and the bounds of their paths there (constrain_mode_pins in
# flow/report.tcl). One tclk period: test_mode's paths and scan_en into the controllers' scan_en
# synchronizers.
set free_mode_ports {test_mode scan_en}
set mode_pin_max_delay_ps 10000
# scan_en into the controllers' tclk_enable registers, clocked on the falling edge of tclk: half a
# tclk period from the rising edge that launches it
set scan_en_enable_max_delay_ps 5000
# The functional view counts the test pins' budget from the controllers' own tclk registers, which
# r22-like trees clock about 250 ps ahead of the shift tree's mean arrival that sign-off's count
# starts from, so that view keeps this much more on the path into tclk_enable.
set scan_en_enable_func_margin_ps 300
# scan_en into the SE pins: the first capture pulse comes no earlier than four clk_core periods
# after the falling tclk edge at which tclk_enable reads scan_en low (5000 + 4 x 941 ps), earlier
# than the next shift edge one tclk period after the launch
set scan_en_settle_ps 8764
