# dlt power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails follow the rows. M5 straps run over the SRAMs, whose supply
# pins are horizontal M4 bars, then M6 and M7. The M7 straps are the block
# pins. Routing obstructions over the keep-out cut every layer of the grid
# there.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 at twice the first grid's density took the drop from 2.0% to 1.1% with
# the FIFO grid below. M7 was doubled before, when R2 read 3.8% at the FIFO
# row, and twice as wide as well left global routing one gcell over.
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0

# A V1 stacked straight from M1 to M5 has no M2 end cap, and the router's V1s
# next to it broke the corner spacing rule (V1.S.3), so the stack starts on the
# M2 rails.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# The default V6 arrays put cuts 34 nm apart where the rules want 45.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.08 0.08}

# Response FIFO macros
# Each register file draws about 6 mW through 8.4 um of width, where the core
# grid lays only one M5 strap of each net, and the drop at the FIFO row was the
# block's worst. A macro grid lays M5 straps five times as dense over each
# one, kept clear of the signal pins along its west edge.
define_pdn_grid -name fifo_grid -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid fifo_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.5
add_pdn_connect -grid fifo_grid -layers {M4 M5}
add_pdn_connect -grid fifo_grid -layers {M5 M6}

# SRAM pins to the M5 straps
define_pdn_grid -name ram_grid -voltage_domains CORE -macro -default \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid ram_grid -layers {M4 M5}
