[options]
mode prove
multiclock on
aigsmt z3

[engines]
abc dprove -brjopu; pdr

[script]
read_rtlil miter.il
prep -top miter

[files]
miter.il $PROOF_MITER
