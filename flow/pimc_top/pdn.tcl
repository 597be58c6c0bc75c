source $::env(TOP_PLAN_DIR)/floorplan.tcl

# supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

proc stripe {grid layer} {
  lassign $::top_plan(stripes,$layer) width spacing pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# spine rows, with M7 over the whole die and the M8 and M9 mesh for the bumps
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
stripe top M5
stripe top M6
stripe top M7
stripe top M8
stripe top M9
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}

# pdngen's default via arrays above M6 break the V6 to V8 spacing rules, so the cuts are spread
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {top} -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: their M6 straps run across the whole outline, so the M7 straps land on them in R0 and MY alike
define_pdn_grid -name {partition} -voltage_domains {CORE} -macro -cells {pimc_branch} \
  -orient {R0 MY} -halo {0 0 0 0}
add_pdn_connect -grid {partition} -layers {M6 M7} -cut_pitch {0.078 0.078}
