# =============================================================================
# pdn.tcl  Power grid
# =============================================================================
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set top_level [info exists ::env(PARTITIONS)]

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------
# Partitions bring their supply pins out on M6. The top adds M7 straps over
# the whole die, which also join the partitions.
if {$top_level} {
  define_pdn_grid -name core -voltage_domains CORE -pins M7
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
  -pitch $::env(PDN_M6_PITCH) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's V6 cuts stand closer than the deck allows, so they get a pitch.
if {$top_level} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 \
    -pitch $::env(PDN_M7_PITCH) -offset 1.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
if {$top_level} {
  # The core straps stop PDN_PARTITION_HALO from a partition, which can be
  # less than the placement halo, so that they reach the last row's rails.
  define_pdn_grid -name partitions -voltage_domains CORE -macro \
    -cells $::env(PARTITIONS) -halo [lrepeat 4 $::env(PDN_PARTITION_HALO)]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
} else {
  # SRAM supply pins on M4, under M5 straps at five times the core pitch
  # The core straps alone left the victim-tag macros 1.1% below the supply,
  # over the partition's 1% share of the drop, since their current entered
  # through only three straps.
  define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo [lrepeat 4 $::env(MACRO_HALO)]
  add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 \
    -pitch [expr {$::env(PDN_M5_PITCH) / 5.0}] -offset 0.3
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
}

pdngen
