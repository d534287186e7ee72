# The choice of the next slice passes over a credit-blocked first source at once
s/^    choice_hold = first_waiting \&\& (choice_grace_left != '0);$/    choice_hold = 1'b0;/
