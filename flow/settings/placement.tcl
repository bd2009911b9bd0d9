# Placement
set place_density 0.62
set place_pad_global 0
set place_pad_detail 0
set setup_slack_target_ps -47
set tns_end_percent 100
