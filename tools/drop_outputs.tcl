# Copy of a flat netlist whose top lacks some outputs: each becomes a plain wire
# tclsh tools/drop_outputs.tcl NETLIST TOP PORT.. > COPY

lassign $argv netlist top
set ports [lrange $argv 2 end]

set file [open $netlist]
set text [read $file]
close $file

# Port list of the top
if {![regexp -indices "module\\s+$top\\s*\\(\[^)\]*\\);" $text header]} {
    puts stderr "drop_outputs: no module $top in $netlist"
    exit 1
}
lassign $header first last
set open [string first ( $text $first]
set names {}
foreach name [split [string range $text [expr {$open + 1}] [expr {$last - 2}]] ,] {
    set name [string trim $name]
    if {$name ni $ports} {
        lappend names $name
    }
}
set text [string replace $text $open $last "([join $names ",\n    "]);"]

# Declarations
foreach port $ports {
    set count [regsub -all -line "^(\\s*)output(\\s+\\\[\[0-9:\]+\\\])?\\s+$port\\s*;" $text "\\1wire\\2 $port;" text]
    if {$count != 1} {
        puts stderr "drop_outputs: $count output declarations of $port in $netlist"
        exit 1
    }
}

puts -nonewline $text
