# ECO 1 logic change on the base netlist

# Loss counters
# Each counter saturates at 0xFFFF: an all-ones detect gates its increment, so the adder holds the
# count and a clear still wins. The flops keep every count bit inverted on QN, so a NOR4 of four QN
# nets is high when those four bits are all ones, and a NAND4 of the four groups is low at 0xFFFF.
# The increment is the net that carries the counter's step into its adder, and every pin of it
# inside the counter's next-state logic moves to the gated step.

# An age-out removes the head and frees the slot that an arriving word needs, so the queue never
# refuses a word in the cycle in which one expires. Synthesis found this, and the adder of
# WORDS_LOST takes a single increment bit (age-out or refusal), so the step of 2 never occurs.
# Its increment arrives late, so the carry into bit 2 and up is held through an early input of
# its first gate (count bit 1 of the NAND3 that forms the carry), and only bits 0 and 1 take the
# gated increment.
[[counter]]
name = "WORDS_LOST"
registers = "u_sched_queue/words_lost"
width = 16
stored = "inverted"
increment = "u_sched_queue/_0466_"
carry_pins = ["u_sched_queue/_1147_/A"]

# DROP_OVERRUN's increment comes early, and behind the detect it would ripple through all 16 bits.
# Bits 8 and up take their carry (_0189_, increment and bits 0 to 7 all ones) from a copy built
# beside the detect instead.
[[counter]]
name = "DROP_OVERRUN"
registers = "u_capture/drop_overrun"
width = 16
stored = "inverted"
increment = "u_capture/_0095_"
carry = "u_capture/_0189_"
carry_bit = 8

[[counter]]
name = "DROP_NO_SYNC"
registers = "u_capture/drop_no_sync"
width = 16
stored = "inverted"
increment = "_06668_"

[[counter]]
name = "DROP_SHORT"
registers = "u_capture/drop_short"
width = 16
stored = "inverted"
increment = "_06626_"

[[counter]]
name = "DROP_NO_WORD"
registers = "u_capture/drop_no_word"
width = 16
stored = "inverted"
increment = "_06004_"

# Identity 0x50504501 to 0x50504502
# _06035_ decodes the ID address. Bit 0 loses its identity term, which moves to the low tie, and
# bit 1 gains it through an OR2 on one input of its read OR tree.
[[tie]]
name = "ID bit 0"
pin = "u_apb/u_config/_1094_/B"
value = 0

[[gate]]
name = "ID bit 1"
function = "OR2"
inputs = ["u_apb/u_config/_0242_", "_06035_"]
output = "eco1_identity_bit1"
moves = ["u_apb/u_config/_1558_/E"]
