# ECO 1 logic change on the base netlist

# Loss counters
# Each counter saturates at 0xFFFF: an all-ones detect gates its increment, so the adder holds the
# count and a clear still wins. The flops keep every count bit inverted on QN, so a NOR4 of four QN
# nets is high when those four bits are all ones, and a NAND4 of the four groups is low at 0xFFFF.
# The increment is the net that carries the counter's step into its adder, and every pin of it
# inside the counter's next-state logic moves to the gated step.

# The step of WORDS_LOST (_280_, the AND2 of the two halves of lost) arrives late, behind the age
# compare. Only bit 0 and the AND2 that starts the low carry take it. The AND5 that forms the carry
# for bit 3 and up takes the two halves (_278_, _279_) itself, so the detect holds its count bit 2
# input instead, which keeps both the detect and the gate off the late path into the upper bits.
[[counter]]
name = "WORDS_LOST"
registers = "u_sched_queue/words_lost"
width = 16
stored = "inverted"
increment = "u_sched_queue/_280_"
carry_pins = ["u_sched_queue/_526_/C"]

# DROP_OVERRUN's step comes two gates after its flops, well before the detect, so the gated step
# feeds bit 0 and the AND2 that starts the carry. The carry is inverted from bit 2 up, so bits 8 and
# up take it through the gates at the end of this file.
[[counter]]
name = "DROP_OVERRUN"
registers = "u_capture/drop_overrun"
width = 16
stored = "inverted"
increment = "u_capture/_0089_"

# DROP_NO_SYNC's step is the latest of the capture counters, and its carry into bit 8 (_0357_, the
# step and bits 0 to 7 all ones) is a single positive net. Every load of that net, from bit 7 up,
# takes a copy built beside the detect, so the gated step ripples through bits 0 to 7 only.
[[counter]]
name = "DROP_NO_SYNC"
registers = "u_capture/drop_no_sync"
width = 16
stored = "inverted"
increment = "_06988_"
carry = "u_capture/_0357_"
carry_bit = 8

# DROP_SHORT's gated step feeds bit 0 and the NAND2 that starts the carry, and bits 8 and up take
# their carry through the gates at the end of this file.
[[counter]]
name = "DROP_SHORT"
registers = "u_capture/drop_short"
width = 16
stored = "inverted"
increment = "_06681_"

# DROP_NO_WORD's step comes two gates after its flops, as DROP_OVERRUN's does, and is handled the
# same way.
[[counter]]
name = "DROP_NO_WORD"
registers = "u_capture/drop_no_word"
width = 16
stored = "inverted"
increment = "_06648_"

# Identity 0x50504501 to 0x50504502
# _05416_ decodes the ID address. Bit 0 takes it on the B input of an AO21, which moves to the low
# tie, and bit 1 gains it through an OR2 on the register value that its load multiplexer takes.
[[tie]]
name = "ID bit 0"
pin = "u_apb/u_config/_0921_/B"
value = 0

[[gate]]
name = "ID bit 1"
function = "OR2"
inputs = ["u_apb/u_config/_0816_", "_05416_"]
output = "eco1_identity_bit1"
moves = ["u_apb/u_config/_1728_/B2"]

# Upper carry of DROP_OVERRUN, DROP_SHORT and DROP_NO_WORD
# The detect comes later than these steps, so behind it the gated step would ripple through all 16
# bits. Their carry into bit 8 is inverted (_0128_, _0237_ and _0115_ are low when the step and bits
# 0 to 7 are all high), which the counter entry's copy cannot drive. A NAND4 of the step, the two
# low group detects and the upper groups not being full gives the same value beside the detect, and
# every load of that net above bit 7 takes it. Bit 7 keeps the old net.
[[gate]]
name = "DROP_OVERRUN upper not full"
function = "NAND2"
inputs = ["eco1_drop_overrun_ones2", "eco1_drop_overrun_ones3"]
output = "eco1_drop_overrun_upper_not_full"
moves = []

[[gate]]
name = "DROP_OVERRUN carry inverted"
function = "NAND4"
inputs = ["u_capture/_0089_", "eco1_drop_overrun_ones0", "eco1_drop_overrun_ones1",
          "eco1_drop_overrun_upper_not_full"]
output = "eco1_drop_overrun_carry_n"
moves = ["u_capture/_0545_/A", "u_capture/_0547_/A"]

[[gate]]
name = "DROP_SHORT upper not full"
function = "NAND2"
inputs = ["eco1_drop_short_ones2", "eco1_drop_short_ones3"]
output = "eco1_drop_short_upper_not_full"
moves = []

[[gate]]
name = "DROP_SHORT carry inverted"
function = "NAND4"
inputs = ["_06681_", "eco1_drop_short_ones0", "eco1_drop_short_ones1", "eco1_drop_short_upper_not_full"]
output = "eco1_drop_short_carry_n"
moves = ["u_capture/_0654_/A", "u_capture/_0694_/B3", "u_capture/_0695_/C", "u_capture/_0702_/A1"]

[[gate]]
name = "DROP_NO_WORD upper not full"
function = "NAND2"
inputs = ["eco1_drop_no_word_ones2", "eco1_drop_no_word_ones3"]
output = "eco1_drop_no_word_upper_not_full"
moves = []

[[gate]]
name = "DROP_NO_WORD carry inverted"
function = "NAND4"
inputs = ["_06648_", "eco1_drop_no_word_ones0", "eco1_drop_no_word_ones1", "eco1_drop_no_word_upper_not_full"]
output = "eco1_drop_no_word_carry_n"
moves = ["u_capture/_0532_/A", "u_capture/_0580_/A"]
