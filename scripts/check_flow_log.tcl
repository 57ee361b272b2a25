# ------------------------------------------------------------------
# check_flow_log.tcl  Flow log faults that stop a landing
# ------------------------------------------------------------------

# Faults by class, as the tools word them
set faults {
    unconstrained  {(?i)unconstrained endpoint|missing set_(input|output)_delay|unclocked register}
    unmatched      {\[WARNING STA-[0-9]+\] .* not found\.}
    macro          {(?i)\[(ERROR|WARNING) (MPL|IFP|ODB|PPL)-[0-9]+\].*(macro|outside|overlap|cannot place)}
    supply         {(?i)PSM-0025|PSM-0038|PSM-0039|PSM-0069|unconnected instance|not connected to (VDD|VSS)}
    error          {^\[ERROR [A-Z]+-[0-9]+\]|^Error: }
}

if {![llength $argv]} {
    puts "FAIL  no log given"
    exit 1
}

set found 0
set placed 0
foreach path $argv {
    if {![file readable $path] || [file size $path] == 0} {
        puts "FAIL  $path is missing or empty"
        incr found
        continue
    }
    set channel [open $path]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[string match {*GPL-*} $line]} { set placed 1 }
        foreach {class pattern} $faults {
            if {[regexp -- $pattern $line]} {
                puts "FAIL  [format %-14s $class] $path:$number: $line"
                incr found
                break
            }
        }
    }
    close $channel
}

# A log without global placement messages is from a run that stopped early.
if {!$placed} {
    puts "FAIL  no global placement in [join $argv {, }]"
    incr found
}

if {$found} {
    puts "check_flow_log: $found faults"
    exit 1
}
puts "check_flow_log: clean ([llength $argv] logs)"
