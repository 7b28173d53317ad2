lassign $argv top netlist lef
set views [lrange $argv 1 end]
set misses {}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# FILES
foreach view $views {
    if {![file isfile $view]} {
        lappend misses "$view is missing"
    } elseif {[file size $view] == 0} {
        lappend misses "$view is empty"
    }
}

# NETLIST PORTS
set ports {}
if {[file isfile $netlist]} {
    set channel [open $netlist]
    set module ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
            set module $name
        } elseif {$module ne $top} {
            continue
        } elseif {[regexp {^\s*endmodule} $line]} {
            break
        } elseif {[regexp {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> msb lsb name]} {
            if {$msb eq ""} {
                lappend ports $name
                continue
            }
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                lappend ports "$name\[$bit\]"
            }
        }
    }
    close $channel
}
if {![llength $ports]} {
    lappend misses "no ports of module $top in $netlist"
}

# LEF PINS
if {[file isfile $lef]} {
    set signal_pins {}
    set pin ""
    foreach line [split [read_text $lef] "\n"] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            dict set signal_pins $pin 1
        } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
            dict unset signal_pins $pin
        } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        }
    }
    foreach port $ports {
        if {![dict exists $signal_pins $port]} {
            lappend misses "port $port of the netlist has no pin in $lef"
        }
    }
    foreach pin [dict keys $signal_pins] {
        if {$pin ni $ports} {
            lappend misses "pin $pin of $lef is no port of the netlist"
        }
    }
}

# LIBERTY PINS
foreach view $views {
    if {[file extension $view] ne ".lib" || ![file isfile $view]} continue
    set text [read_text $view]
    if {![regexp "cell \\(\"$top\"\\)" $text]} {
        lappend misses "$view has no cell $top"
    }
    foreach port $ports {
        if {[string first "pin(\"$port\")" $text] < 0} {
            lappend misses "port $port of the netlist has no pin in $view"
        }
    }
}

# CORE PERIOD
# The functional constraints must carry the core period of the grade that was laid out.
set period $::env(CORE_PERIOD)
foreach view $views {
    if {![string match *_func.sdc $view] || ![file isfile $view]} continue
    if {![regexp -line {^create_clock -name clk -period (\S+) } [read_text $view] -> written]} {
        lappend misses "$view creates no clock clk"
    } elseif {abs($written - $period) > 0.0005} {
        lappend misses "$view gives clk a period of $written ns, the grade has $period ns"
    }
}

foreach miss $misses {
    puts "MISS $miss"
}
puts "[llength $views] views and [llength $ports] ports checked"
puts "VIEWS CHECK [expr {[llength $misses] ? "FAIL" : "PASS"}]"
exit [expr {[llength $misses] > 0}]
