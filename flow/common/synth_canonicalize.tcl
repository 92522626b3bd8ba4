# State registers keep their RTL encoding
# Sign-off pairs every register of the netlist with one of the RTL, and a state
# machine that Yosys recodes (status_select in the register port went one-hot)
# leaves registers with no partner. Marking every wire stops the extraction.
setattr -set fsm_encoding {"none"} w:*
