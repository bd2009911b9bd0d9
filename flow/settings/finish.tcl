# Fill and stream

# Filler cells, widest first, in every flavour, since the filler placer matches each gap's
# threshold implant to its neighbours. Decaps are left out, since their M1 would be added after
# routing.
set filler_cells {}
foreach flavour $vt_flavours {
  foreach width {FILLER FILLERxp5} {
    lappend filler_cells [format %s_ASAP7_75t_%s $width [vt_suffix $flavour]]
  }
}

# fakeram views have no layout, so their cells stay empty in the stream
set empty_cells {fakeram.*}

# Layout picture for the README
set image_width 800
set image_height 1000
