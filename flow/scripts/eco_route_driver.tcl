# Tries of the timing ECO's detailed route, each in a session of its own
# Arguments: log prefix, then the command that runs flow/scripts/eco_route.tcl
# A try that stops with DRT-1231 (a pin without an access point) names the pin; the next
# try starts again from the repaired database with that pin's net taken up as well, up
# to ten pins. Any other failure ends the route. Try N logs to PREFIX_N.log.

set prefix [lindex $argv 0]
set command [lrange $argv 1 end]
set pins {}
for {set attempt 1} {$attempt <= 11} {incr attempt} {
    set log ${prefix}_$attempt.log
    set ::env(UNROUTE_PINS) $pins
    set failed [catch {exec {*}$command > $log 2>@1} message]
    if {!$failed} {
        puts "ECO route: try $attempt routed, pins taken up: [llength $pins]"
        exit 0
    }
    set channel [open $log r]
    set output [read $channel]
    close $channel
    if {![regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
        puts stderr "ECO route: try $attempt failed, see $log"
        puts stderr [join [lrange [split [string trimright $output] \n] end-19 end] \n]
        exit 1
    }
    if {$pin in $pins} {
        puts stderr "ECO route: try $attempt stopped again at $pin, whose net was routed again"
        exit 1
    }
    puts "ECO route: try $attempt stopped at $pin (DRT-1231)"
    lappend pins $pin
}
puts stderr "ECO route: $pins: ten pins without an access point"
exit 1
