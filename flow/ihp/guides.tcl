# IHP region guides, read by flow/common/regions.tcl ahead of the common ones
#
# The event file is laid out as its entries: 24 entries in tiles of four
# columns and six rows, in snake order so that consecutive entries, which share
# the write ports' select terms, are neighbours. Each entry's stored word, its
# pointer bits and its clock gate share a tile, so a gate sits beside the flops
# that it gates. The pair select and qualifiers lie east of it, on the read
# side, and the status snapshot south of it, beside the entries that it reads:
# the snapshot's two crossings (event_index in, the status words out to the
# register port) are bounded by their max delay, so they, not the core paths,
# take the long wires to the register strip.

set event_x {(\1/4)%2 ? 3-\1%4 : \1%4}
set kit_guides [list \
  {^u_event_file/g_entry\\\[(\d+)\\\]\.} \
    [list tile $event_x 4 0.50 0.68] {tile \1/4 6 0.22 0.78} \
  {^u_event_file/(?:write_pointer|read_pointer|entry_valid)\\\[(\d+)\\\]} \
    [list tile $event_x 4 0.50 0.68] {tile \1/4 6 0.22 0.78} \
  {^u_(?:pair_select|qualifier)/} {0.66 0.80} {0.30 0.70} \
  {^u_core_control/snap_(?:status|overrun|marks|entry)} {0.50 0.68} {0.12 0.22} \
]
set cell_guides [list \
  {^u_event_file/g_entry\\\[(\d+)\\\]\.u_gate/} \
    [list tile $event_x 4 0.50 0.68] {tile \1/4 6 0.22 0.78} \
  {^u_front/u_stage(\d)_samples/u_gate/} {stage \1} {0.45 0.55} \
  {^u_sample_delay/g_stage\\\[(\d+)\\\]\.u_gate/} {stage \1+4} {0.45 0.55} \
  {^u_output_stage/u_gate/} {stage 15} {0.45 0.55} \
]

# Whole groups held
# Every register of the sample delay line and the output register is held, not
# one in four: with one in four held, the rest of each delay stage drifted up to
# half the core east of its column, and its clock branch with it. These are
# pure shift registers, so holding them constrains no other logic.
set seed_all {
  {^u_sample_delay/}
  {^u_output_stage/smp_out_data\\\[}
}
