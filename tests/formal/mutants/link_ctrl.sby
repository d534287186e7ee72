[tasks]
prove
induction

[options]
prove: mode prove
induction: mode prove
induction: depth 24
multiclock on

[engines]
prove: abc pdr
induction: smtbmc yices

[script]
read_rtlil original.il
read_rtlil mutant.il
read -formal link_ctrl_miter.sv
prep -top link_ctrl_miter

[files]
original.il
mutant.il
link_ctrl_miter.sv
