# Worst setup slack into the registers of the interpolator, event file and
# qualifier stages, at one corner, with placement or extracted parasitics.
# Environment: LIBS (Liberty files of the corner), ODB, SETRC (the platform's
# wire RC), SDC, and SPEF when the database is routed.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
source $::env(SETRC)
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

set stages {
    "stage 6 interpolator (first step)" "u_front/g_interpolator*s6_*"
    "stage 7 interpolator"              "u_front/g_interpolator*s7_*"
    "stage 8 interpolator (fraction)"   "u_front/g_interpolator*fraction*"
    "stage 9 event file write"          "u_event_file/*"
    "stage 10 read and pairing"         "u_pair_select/s10_*"
    "stage 11 interval"                 "u_qualifier/s11_*"
    "stage 12 compare"                  "u_qualifier/s12_*"
    "stage 13 holdoff and merge"        "u_mark_merge/*"
}
set missing 0
foreach {name pattern} $stages {
    set pins [get_pins -hierarchical -quiet $pattern/D]
    if {[llength $pins] == 0} {
        puts [format "%-36s MISSING: no registers match %s" $name $pattern]
        incr missing
        continue
    }
    set worst [lindex [find_timing_paths -to $pins -path_group clk_core -sort_by_slack -group_path_count 1] 0]
    puts [format "%-36s %5d endpoints, worst slack %.3f" $name [llength $pins] [get_property $worst slack]]
}
if {$missing > 0} {
    exit 1
}
