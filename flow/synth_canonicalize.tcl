# STATE REGISTERS
# Every register keeps its RTL encoding. A state machine that Yosys recodes
# to one-hot has no register-for-register partner in the RTL.
setattr -set fsm_encoding {"none"} {t:$*dff*} {%co:+[Q]} w:* %i
