# Other flavour of a cell, in place
# The flavours share footprint and pins, so the routing stands. A flavour
# that DONT_USE_CELLS names is not taken.
proc swap_flavour {inst flavour label} {
    set old [[$inst getMaster] getName]
    regsub {_ASAP7_75t_[A-Z]+$} $old "_ASAP7_75t_$flavour" new
    set master [[ord::get_db] findMaster $new]
    if {$new eq $old || $master eq "NULL"} {
        return 0
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $new]} {
            return 0
        }
    }
    $inst swapMaster $master
    puts "$label: [$inst getName] $old -> $new"
    return 1
}

proc swap_to_slvt {inst label} {
    return [swap_flavour $inst SL $label]
}
