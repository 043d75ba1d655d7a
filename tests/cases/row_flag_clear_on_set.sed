# Bad case for assertions-bad: the row-active flag clears even when a set reached the row in flight
s/^  assign clear_flag = stage4_valid_q & !found & !stage4_was_set_q;$/  assign clear_flag = stage4_valid_q \& !found;/
