# Placement
set place_density 0.62
set place_pad_global 0
set place_pad_detail 0
set setup_slack_target_ps -47
set tns_end_percent 100
# First stages of the synchronizers (lbt_sync, lbt_reset_sync), placed beside their next stage
set synchronizer_first_stage {(^|/)(reset_n_)?stage1(\\?\[[0-9]+\\?\])?_reg$}
