# Synthesis
set clock_period_ps 941
set abc_flavours {LVT RVT SLVT}

# DFFHQx4 has no scan twin, and SDF and ICG cells come only from scan and the RTL
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set tie_high_cell TIEHIx1_ASAP7_75t_$primary_suffix
set tie_low_cell TIELOx1_ASAP7_75t_$primary_suffix
set abc_driver_cell BUFx2_ASAP7_75t_$primary_suffix
set abc_load_ff 3.898

# Units of 1_synth_stat.txt by module; a module not listed counts with its parent
set synth_units {
  {sample FIFO}                      {lbt_sample_fifo}
  {beamformer}                       {lbt_beamformer lbt_beam_unit}
  {energy}                           {lbt_energy}
  {decision}                         {lbt_decision}
  {mask}                             {lbt_mask}
  {AHB bridge and register file}     {lbt_ahb_bridge lbt_regfile}
  {clock controllers and wrappers}   {lbt_occ lbt_clock_gate lbt_clock_mux lbt_sync lbt_reset_sync lbt_*ram* lbt_*bank* lbt_*table*}
}
