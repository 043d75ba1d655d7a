# Bad case for assertions-bad: a pick no longer reserves its credit FIFO slot
s/reserved_q <= reserved_q + 5'(pick_reserve) + /reserved_q <= reserved_q + /
