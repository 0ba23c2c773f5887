lassign $argv source target top
set ports [lrange $argv 3 end]
if {[llength $ports] == 0} {
    puts stderr "usage: drop_ports.tcl NETLIST OUTPUT TOP PORT..."
    exit 2
}

set file [open $source]
set text [read $file]
close $file

if {![regexp -indices "module\\s+$top\\s*\\(" $text found]} {
    puts stderr "drop_ports: no module $top in $source"
    exit 1
}
set header_start [lindex $found 0]
set header_end [expr {[string first ");" $text $header_start] + 1}]
set body_end [expr {[string first "endmodule" $text $header_end] - 1}]
set header [string range $text $header_start $header_end]
set body [string range $text $header_end+1 $body_end]

foreach port $ports {
    if {![regsub "(\[(,\\s\])${port}(\\s*\[,)\])" $header {\1\2} header]} {
        puts stderr "drop_ports: $top has no port $port"
        exit 1
    }
    set output "\\n\\s*output\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;"
    if {![regexp -indices $output $body range]} {
        puts stderr "drop_ports: no output declaration of $port"
        exit 1
    }
    regexp $output $body -> width
    if {[regexp "\\n\\s*wire\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;" $body]} {
        set body [string replace $body {*}$range ""]
    } else {
        set body [string replace $body {*}$range "\n  wire $width$port;"]
    }
}

# commas left beside a removed name
regsub -all {,(\s*),} $header {,\1} header
regsub -all {\((\s*),} $header {(\1} header
regsub -all {,(\s*)\)} $header {\1)} header

set file [open $target w]
puts -nonewline $file [string range $text 0 $header_start-1]$header$body[string range $text $body_end+1 end]
close $file
