# A reader passed over for a read grant in the choice cycle loses its turn at once
s/^  assign turn_waiting = source_waiting | (CREDIT_WAITERS \& source_read_held \& {4{read_granted}});$/  assign turn_waiting = source_waiting;/
