# Hold words clocked at the head index in place of the tail
s/assign load = arrive \&\& (hold_tail == 2'(i));/assign load = arrive \&\& (hold_head == 2'(i));/
