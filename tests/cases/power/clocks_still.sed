# Keep the names, the values at the start of the window and every time step, and drop every change
1,/^\$enddefinitions/b
/^\$dumpvars/,/^\$end$/b
/^#[0-9]/b
d
