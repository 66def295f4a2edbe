# wire models at sign-off's corner model
# The platform's wire models (its setRC.tcl) are fitted to the kit's
# extraction rules at nominal. Sign-off extracts the slow corner at 1.12
# times the nominal capacitance and the fast one at 0.88, so each corner
# gets the platform's models here with its capacitance scaled: estimates
# after placement, after the tree and in the ECO then time setup against
# the same wire load as sign-off does (run full1 missed setup by 0.30 ns
# more at sign-off than the flow's nominal figures showed). Resistance and
# via resistance stay as the platform gives them.
proc ::corner_rc {} {
    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    set lines [split [read $file] "\n"]
    close $file
    set count 0
    foreach {corner factor} {slow 1.12 fast 0.88} {
        foreach line $lines {
            set line [string trim $line]
            if {![regexp {^(set_layer_rc|set_wire_rc)\s} $line -> command]} {
                continue
            }
            set words [regexp -all -inline {\S+} $line]
            set scaled {}
            for {set i 1} {$i < [llength $words]} {incr i} {
                set word [lindex $words $i]
                if {[string match *-capacitance $word]} {
                    incr i
                    lappend scaled $word [expr {[lindex $words $i] * $factor}]
                } else {
                    lappend scaled $word
                }
            }
            $command {*}$scaled -corner $corner
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 965 "no wire models in the platform's setRC.tcl"
    }
    utl::info FLW 966 "wire models set for the slow (C x 1.12) and fast (C x 0.88) corners"
}
::corner_rc
