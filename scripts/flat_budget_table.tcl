set out [lindex $argv 0]
set corners [lrange $argv 1 end]
set rows {}
foreach corner $corners {
    set file $out/${corner}_budgets.txt
    if {![file isfile $file]} {
        puts stderr "flat budget table: $file is missing, so the $corner corner did not finish"
        exit 1
    }
    set channel [open $file]
    foreach line [split [string trim [read $channel]] \n] {
        lappend rows $line
    }
    close $channel
}

# worst corner of each instance, group and side
set worst {}
foreach row $rows {
    lassign $row corner lane group side mode timed total outside budget margin port
    set key [list $lane $group]
    if {![dict exists $worst $key mode]} {
        dict set worst $key mode $mode
        dict set worst $key ports $timed/$total
    }
    if {$margin eq "-"} continue
    if {![dict exists $worst $key $side] || $margin < [lindex [dict get $worst $key $side] 2]} {
        dict set worst $key $side [list $outside $budget $margin $port $corner]
    }
}

set layout "%-8s %-17s %-6s %-8s | %8s %7s %8s %-5s | %8s %7s %8s %-5s | %s"
set table [open $out/budgets.rpt w]
puts $table "lane port budgets in all four instances, worst of the corners [join $corners { and }]"
puts $table "outside part in ns from the instance's mean register clock arrival; for samples_out the"
puts $table "feedthrough from smp_in to smp_out against the 0.8 ns that the budgets leave\n"
puts $table [format $layout instance group mode ports setup budget margin at hold budget margin at result]
set misses {}
dict for {key sides} $worst {
    lassign $key lane group
    set cells {}
    set result holds
    foreach side {max min} {
        if {![dict exists $sides $side]} {
            lappend cells none - - -
            set result "no path"
            continue
        }
        lassign [dict get $sides $side] outside budget margin port corner
        lappend cells $outside $budget $margin $corner
        if {$margin < 0} {
            set result "MISS at $port"
            lappend misses "$lane $group [expr {$side eq "max" ? "setup" : "hold"}] by [format %.3f [expr {-$margin}]] ns at $port ($corner)"
        }
    }
    puts $table [format $layout $lane $group [dict get $sides mode] [dict get $sides ports] {*}$cells $result]
}
if {[llength $misses]} {
    puts $table "\n[llength $misses] misses: [join $misses {; }]"
} else {
    puts $table "\nevery group holds its budget in every instance"
}
close $table

set channel [open $out/budgets.rpt]
puts -nonewline [read $channel]
close $channel
exit [expr {[llength $misses] > 0}]
