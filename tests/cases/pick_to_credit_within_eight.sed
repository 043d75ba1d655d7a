# Bad case for assertions-bad: the pick-to-credit bound lowered from 9 cycles to 8
s/|-> pick_age\[merge_voq\[12:9\]\] <= 4'd7);/|-> pick_age[merge_voq[12:9]] <= 4'd6);/
