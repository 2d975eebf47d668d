#!/usr/bin/env tclsh
# Copy a flat Verilog netlist with the named output ports turned into inner wires.
#   tclsh tools/eqcheck/remove_outputs.tcl IN.v OUT.v PORT..

lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

foreach port $ports {
    set declaration [regexp -all -lineanchor "^\\s*output\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;" $text]
    if {$declaration != 1} {
        puts stderr "remove_outputs: $source declares output $port $declaration times"
        exit 1
    }
    regsub -lineanchor "^(\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)" $text {\1wire\2} text

    # the header lists the port once, as a word between commas or parentheses
    set header_end [string first ";" $text [string first "module" $text]]
    set header [string range $text 0 $header_end]
    set edited [regsub "(\[(,\]\\s*)$port\\s*(\[,)\])" $header {\1\2}]
    if {$edited eq $header} {
        puts stderr "remove_outputs: the module header of $source lacks $port"
        exit 1
    }
    regsub {,\s*,} $edited {,} edited
    regsub {\(\s*,} $edited {(} edited
    regsub {,\s*\)} $edited {)} edited
    set text $edited[string range $text [expr {$header_end + 1}] end]
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
