# Scan twins of the kits' flops

switch $::env(PLATFORM) {
  asap7 {
    set twins {
      {^DFFHQNx([123])_(ASAP7_75t_S?L)$} {SDFHx\1_\2}
      {^DFFLQNx([123])_(ASAP7_75t_S?L)$} {SDFLx\1_\2}
    }
    set enable_pin SE
    set scan_in_pin SI
  }
  ihp-sg13g2 {
    set twins {
      {^sg13g2_dfrbpq_([12])$} {sg13g2_sdfrbpq_\1}
      {^sg13g2_dfrbp_([12])$} {sg13g2_sdfrbp_\1}
    }
    set enable_pin SCE
    set scan_in_pin SCD
  }
}
