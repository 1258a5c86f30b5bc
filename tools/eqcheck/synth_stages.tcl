set stages [lindex $argv 0]
set argv [lrange $argv 1 end]

# the flow's own synthesis script, with the inner stages written for the equivalence checker
rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain -stages $::stages {*}$args
}
source [file join [file dirname [info script]] .. synth.tcl]
