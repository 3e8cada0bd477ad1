# dlt power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 rails follow the rows. M5 straps run over the SRAMs, whose supply pins
# are horizontal M4 bars, then M6 and M7. The M7 straps are the block pins.
# Routing obstructions over the keep-out cut every layer of the grid there.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.5
# R2 read 3.8% of static drop at the FIFO row, in the middle of the die and
# farthest from the edges along the M7 straps, so M7 is twice as dense as the
# first grid. Twice as wide as well left global routing one gcell over.
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# The default V6 arrays put cuts 34 nm apart where the rules want 45.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAM pins to the M5 straps
define_pdn_grid -name ram_grid -voltage_domains CORE -macro -default \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid ram_grid -layers {M4 M5}
