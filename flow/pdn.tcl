# Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps as the block's supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer settings {pitch_scale 1.0}} {
  set pitch [expr {[dict get $settings pitch] * $pitch_scale}]
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] \
    -spacing [dict get $settings spacing] -pitch $pitch -offset [dict get $settings offset]
}

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core M7 $m7_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Weight banks draw 3 mW each, so their M5 straps are twice as dense as over logic
define_pdn_grid -name weight_banks -macro -cells fakeram7_128x64 -voltage_domains CORE \
  -halo [lrepeat 4 $pdn_macro_halo] -grid_over_boundary
strap weight_banks M5 $macro_m5_strap 0.5
add_pdn_connect -grid weight_banks -layers {M4 M5}
add_pdn_connect -grid weight_banks -layers {M5 M6}

# History banks and floor tables
define_pdn_grid -name other_macros -macro -cells {fakeram_256x128 fakeram7_256x32} -voltage_domains CORE \
  -halo [lrepeat 4 $pdn_macro_halo] -grid_over_boundary
strap other_macros M5 $macro_m5_strap
add_pdn_connect -grid other_macros -layers {M4 M5}
add_pdn_connect -grid other_macros -layers {M5 M6}

pdngen
