# Bad case for xcheck-bad: the credit FIFO's read pointer, behind crd_valid, loses its reset
/^[[:space:]]*rd_gray_q <= '0;$/d
