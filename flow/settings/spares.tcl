# reach of an ECO wire from a cluster, Manhattan, in um
set spare_reach 20.0
# The grid is laid for a shorter reach, because legalization moves the cells of a cluster by a few
# sites and the cluster's centre with them.
set spare_margin 0.5

# mix of a cluster, at the spares' threshold voltage: master and count
set spare_master_format %s_ASAP7_75t_L
set spare_logic {NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 INVx1 2 INVx2 1 BUFx2 1}
# The XNOR2 and the second buffer strength stand in every other cluster, so that the whole-drive mix
# stays within the area limit.
set spare_alternate {XNOR2x1 BUFx3}
# flop of the even and of the odd clusters
set spare_flops {DFFHQNx1 SDFHx1}
set spare_tie_low TIELOx1
set spare_tie_high TIEHIx1

# extra clusters, with their logic taken this many times: one at the cells on the nets of each port
# group and one at each group of instances
set spare_extra_ports {cmd_* apb_prdata*}
set spare_extra_instances {u_regs.u_core.* u_regs.u_apb.*}
set spare_extra_factor 2

# cells of a cluster stand in this many rows
set spare_rows 3

# spare area limit, percent of the standard-cell area
set spare_area_max_pct 1.5
