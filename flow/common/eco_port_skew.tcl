# Port registers late on the clock
# Sign-off holds the clock arrival of every port register within 45 ps of
# their mean at SS. In run release1 the frozen top's fourth round left 17 of
# 681 over, the latest u_port2/beat_data[84] at 582.5 ps against a mean of
# 536.4 ps. With ECO_PORT_SKEW_PS set, the clock path of each port register
# later than the mean by more than that takes the SLVT flavour one buffer at
# a time, the leaf driver first, and the arrivals are read again after each
# pass. Registers that share a buffer swapped in a pass wait for the next. Early registers are only reported, since a flavour can't slow them.
# A round runs this before its repair, so that hold is repaired on the new
# clock, and the Vt stage after the route again. The flavours share their
# footprint, so in a round a swapped buffer counts as unchanged and its wires
# stay.
source [file join [file dirname [info script]] eco_slvt.tcl]

# Each register's clock arrival is the mean of its early and late latency,
# and the port budgets count from the mean arrival of all registers, at each
# corner, as sign-off's helper gives them. The SDC that the flow writes out
# does not source the helper, so it is sourced here. The slow corner is the
# one with the latest mean.
if {[info commands ::clock_arrival::latencies] eq ""} {
    source /opt/signoff/sdc.tcl
}

proc port_clock_arrivals {registers} {
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set sums [dict create]
    dict for {pin corners} $latencies {
        dict for {corner time} $corners {
            dict incr counts $corner
            dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
        }
    }
    set slow ""
    set mean 0
    dict for {corner sum} $sums {
        set corner_mean [expr {$sum / [dict get $counts $corner]}]
        if {$slow eq "" || $corner_mean > $mean} {
            set slow $corner
            set mean $corner_mean
        }
    }
    set arrivals [dict create]
    foreach inst $registers {
        set pin [get_pins [$inst getName]/CLK]
        if {![dict exists $latencies $pin $slow]} {
            error "eco_port_skew: no clock latency at [$inst getName]/CLK"
        }
        dict set arrivals $inst [expr {[dict get $latencies $pin $slow] * 1e12}]
    }
    return [list [expr {$mean * 1e12}] $arrivals]
}

proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
            return [$other getInst]
        }
    }
    return NULL
}

set boundary_inputs [get_ports -quiet {req*_valid req*_data[*] scan_in[*]}]
set boundary_outputs [get_ports -quiet {req*_ready res*_valid res*_data[*] scan_out[*]}]
set port_cells [concat \
    [get_fanout -from $boundary_inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $boundary_outputs -startpoints_only -only_cells -flat]]
set port_registers {}
foreach cell [lsort -unique $port_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$master isSequential]} {
        lappend port_registers $inst
    }
}
if {![llength $port_registers]} {
    error "eco_port_skew: no port register found"
}
set port_swaps 0
for {set pass 1} {$pass <= 4} {incr pass} {
    lassign [port_clock_arrivals $port_registers] mean arrivals
    set late {}
    set early 0
    set spread 0
    dict for {inst arrival} $arrivals {
        set lead [expr {$arrival - $mean}]
        set spread [expr {max($spread, abs($lead))}]
        if {$lead > $::env(ECO_PORT_SKEW_PS)} {
            lappend late $inst
        } elseif {-$lead > $::env(ECO_PORT_SKEW_PS)} {
            incr early
        }
    }
    puts [format "eco_port_skew: %d port registers, mean clock arrival of all registers %.1f ps, widest %.1f ps from it; %d late and %d early by over %s ps" \
        [llength $port_registers] $mean $spread [llength $late] $early $::env(ECO_PORT_SKEW_PS)]
    if {![llength $late]} {
        break
    }
    set swapped_now 0
    set touched [dict create]
    foreach inst $late {
        set driver [clock_driver [$inst findITerm CLK]]
        for {set level 0} {$level < 6 && $driver ne "NULL"} {incr level} {
            if {[dict exists $touched $driver]} {
                break
            }
            if {[swap_to_slvt $driver eco_port_skew]} {
                dict set touched $driver 1
                incr swapped_now
                if {[info exists cells_before]} {
                    dict set cells_before [$driver getName] [cell_signature $driver]
                }
                break
            }
            set input [$driver findITerm CLK]
            if {$input eq "NULL"} {
                set input [$driver findITerm A]
            }
            if {$input eq "NULL"} {
                break
            }
            set driver [clock_driver $input]
        }
    }
    incr port_swaps $swapped_now
    if {!$swapped_now} {
        puts "eco_port_skew: no clock buffer of the late port registers left to swap"
        break
    }
}
puts "eco_port_skew: $port_swaps clock buffers of port registers swapped to SLVT"
