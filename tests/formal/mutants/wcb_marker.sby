[tasks]
prove
induction

[options]
prove: mode prove
induction: mode prove
induction: depth 24

[engines]
prove: abc pdr
induction: smtbmc yices

[script]
read_rtlil original.il
read_rtlil mutant.il
read -formal wcb_marker_miter.sv
prep -top wcb_marker_miter

[files]
original.il
mutant.il
wcb_marker_miter.sv
