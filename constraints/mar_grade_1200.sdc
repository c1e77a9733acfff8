# clk_isp at 1.2 GHz, the speed grade that the layout is closed at
# Each interface keeps its outside share of the 1.06 GHz grade (pixel 35%, alpha 50%,
# pass-through 45%). The delays are given in ps, since a share of 833 ps rounds below them.
set ::isp_period_ps 833
set ::isp_setup_uncertainty_ps 25
set ::pixel_delay_ps 292
set ::alpha_delay_ps 417
set ::stats_delay_ps 375
