# Planned clock latencies for placement

# Time placement against the trees' planned latencies, since ideal clocks misread the crossings. The
# divided trees end about 70 ps after clk_core's, so crossings into them gain hold and lose setup
# there, and the sample buffer's macros are clocked about 44 ps ahead of clk_core's mean, so the
# write paths into them have less setup than ideal clocks show. The tree step sets the clocks
# propagated, which replaces these figures.
set divided_latency $::env(PLANNED_DIVIDED_LATENCY)
set macro_latency $::env(PLANNED_MACRO_LATENCY)
set_clock_latency $divided_latency [get_clocks {clk_half clk_qtr}]
set_clock_latency -clock clk_core $macro_latency [get_pins u_sample_buffer/*/u_macro/clk]
puts "Planned latencies: clk_half and clk_qtr $divided_latency ps, sample buffer macros $macro_latency ps"
