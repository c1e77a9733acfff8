# Wrapper input registers behind their macro's clk pin

set scene [lindex $modes 0]_ff

proc rise_edges {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk_isp \^\) r (\S+):(\S+)} $text -> early late]} { return "" }
    list $early $late
}

# registers in front of each macro
set macro_inputs {}
foreach macro $macros {
    set name [$macro getName]
    set clock_pin [get_full_name [get_pins $name/clk]]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set registers {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[$pin is_top_level_port] || ![get_property $pin is_register_clock]} continue
        if {[get_full_name $pin] eq $clock_pin || [rise_edges $pin $scene] eq ""} continue
        lappend registers [get_full_name $pin]
    }
    if {[llength $registers] == 0} { error "cts: no registers found in front of $name" }
    dict set macro_inputs $name $registers
}

proc short_registers {macro_inputs scene lag} {
    set short {}
    dict for {macro registers} $macro_inputs {
        set pin_late [lindex [rise_edges [get_pins $macro/clk] $scene] 1]
        foreach register $registers {
            set early [lindex [rise_edges [get_pins $register] $scene] 0]
            if {$early - $pin_late < $lag} { lappend short $register }
        }
    }
    return $short
}

# later branches
# The fakeram inputs need 50 ps of hold, and a bit reaches its pin about 57 ps after its
# register's clock. So at FF each register's early edge must come after its macro pin's
# late edge, or every bit takes hold buffers. A register short of macro_input_lag moves to
# a buffer of its own on its leaf net, and one more in each round while it stays short.
# The tree builder balances the gated address and data registers against the rest, so
# their gate alone does not make the lag either.
set inserted 0
set moved {}
for {set round 0} {$round < $macro_input_rounds} {incr round} {
    set short [short_registers $macro_inputs $scene $macro_input_lag]
    if {[llength $short] == 0} break
    set by_net {}
    foreach register $short {
        dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $register]]] $register
        dict set moved $register 1
    }
    dict for {net registers} $by_net {
        insert_buffer -load_pins [get_pins $registers] -buffer_cell $macro_input_buffer \
            -buffer_name macro_input_clk -net_name macro_input_clk
        incr inserted
    }
    estimate_parasitics -placement
}

# check
# FF decides, since hold is shortest there; SS is printed beside it.
set register_count [llength [concat {*}[dict values $macro_inputs]]]
foreach corner $scene_corners {
    set scene [lindex $modes 0]_$corner
    set worst ""
    dict for {macro registers} $macro_inputs {
        set pin_late [lindex [rise_edges [get_pins $macro/clk] $scene] 1]
        foreach register $registers {
            set lag [expr {[lindex [rise_edges [get_pins $register] $scene] 0] - $pin_late}]
            if {$worst eq "" || $lag < [lindex $worst 0]} { set worst [list $lag $register $macro] }
        }
    }
    lassign $worst lag register macro
    puts [format "cts: macro input registers' early edge %.1f ps or more after their macro pin's late edge in %s, %d registers, %d moved by %d buffers" \
        $lag $scene $register_count [dict size $moved] $inserted]
    if {$corner eq "ff" && $lag < 0} {
        error "cts: $register launches [format %.1f [expr {-$lag}]] ps before $macro/clk in $scene"
    }
}
