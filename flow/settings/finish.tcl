# Fill and stream

# Filler cells of the first flavour, widest first. Decaps are left out, since their M1 would
# be added after routing.
set filler_cells [lmap width {FILLER FILLERxp5} { format %s_ASAP7_75t_%s $width $primary_suffix }]

# fakeram views have no layout, so their cells stay empty in the stream
set empty_cells {fakeram.*}

# Layout picture for the README
set image_width 800
set image_height 1000
