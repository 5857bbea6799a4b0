# REGISTER NAMES
# Sourced by the stock synthesis after the RTL is read (SYNTH_CANONICALIZE_TCL).
# The top's small arrays (u_match.return_request and read_tag, the match
# queues' slot fields, the bank pipelines' d_fields) are inferred as
# memories. The stock script maps them to flip-flops only after
# memory_share and opt_mem_widen have merged their words: return_request,
# two words of four bits, became one word of eight, and its flip-flops came
# out as return_request[0][0] to [7]. Sign-off's comparison with the RTL
# names its registers word by word (return_request[0][0] to [0][3] and
# [1][0] to [1][3]), so on run T14 79 RTL registers found no partner. Here
# each module's processes are converted and its memories mapped to
# flip-flops a word at a time, without widening, before synthesis, so that
# the flip-flops take the RTL's word names.
yosys proc
memory -nowiden
