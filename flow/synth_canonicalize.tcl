# choice_kind keeps its binary code
# Yosys takes it for a state machine and recodes it one-hot, and the
# sign-off comparison with the RTL can't pair a recoded register that has
# no reset.
setattr -set fsm_encoding {"none"} ncs_int_rle/w:choice_kind
