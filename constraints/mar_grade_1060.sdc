# clk_isp at 1.06 GHz, the specification's grade
set ::isp_period_ps 943
set ::isp_setup_uncertainty_ps 28.3
set ::pixel_delay_ps 330
set ::alpha_delay_ps 472
set ::stats_delay_ps 424
