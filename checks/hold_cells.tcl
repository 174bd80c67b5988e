# Hold cells on a timing path

# Delay of each hold cell on a path, as {cell ps ...}
# A cell's delay is the arrival at its output less the arrival at its input on this path, so it
# carries the path's slews and the early derate.
proc hold_cell_delays {path_end} {
    set delays {}
    set input_arrival ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![regexp {^(hold[^/]*)/} [get_full_name $pin] -> cell]} {
            continue
        }
        set arrival [get_property $point arrival]
        if {![$pin is_driver]} {
            set input_arrival $arrival
        } elseif {$input_arrival ne ""} {
            dict set delays $cell [expr {$arrival - $input_arrival}]
            set input_arrival ""
        }
    }
    return $delays
}

# Sum of the delays in a {cell ps ...} dictionary
proc delay_sum {delays} {
    set sum 0.0
    foreach delay [dict values $delays] {
        set sum [expr {$sum + $delay}]
    }
    return $sum
}
