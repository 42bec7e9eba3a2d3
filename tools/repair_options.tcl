# laypnr's setup repair stops at the worst end once the clock is missed. A port path into a clock gate that
# no layout can meet would then leave the ends within reach open, so repair goes on to close those.
# The core has room to spare at 55 % of cells, so a tenth of a percent of period is bought for up to one
# percent of area, where the default stops at about a tenth of that. The buffers at the ports stay, since
# sign-off wants one at each.
set_opt_config -close_reachable 1 -area_per_period 10 -keep_port_buffers 1
