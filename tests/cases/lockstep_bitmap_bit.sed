# Bad case for rtl-lockstep-bad: bit 5 of the flow scheduler's bitmap row register takes its data inverted
/^ SDFH[A-Za-z0-9_]* \\u_flow_sched\.stage4_data_q\[5\]\$_DFF_P_ /,/;$/s/\.D(/.D(~/
