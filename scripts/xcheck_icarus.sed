# Edits to the run-time RTL copy of the four-state check, for what Icarus 13 cannot read

# Concurrent assertions: Icarus cannot parse |-> and |=>, so every one is removed.
# The Verilator benches keep checking them.
/assert property.*);[[:space:]]*$/d
/assert property/,/);[[:space:]]*$/d

# fvs_bank: Icarus cannot write a member of an unpacked array of structs, so the six member
# writes of result_q become one write of the whole entry, in the field order of result_t
/result_q\[result_tail\]\.\(credit\|stay\|row\|slot\|state\) <=/d
s/result_q\[result_tail\]\.read <= stage2_request_q\.kind\[1\];/result_q[result_tail] <= {stage2_request_q.kind[1], new_credit, new_stay, stage2_request_q.row, stage2_request_q.slot, old_state};/

# fvs_config: Icarus wants a cast on a conditional between two enum labels
s/state_q <= \([a-z_]*\) ? \(STATE_[A-Z]*\) : \(STATE_[A-Z]*\);/state_q <= state_t'(\1 ? \2 : \3);/
