#!/usr/bin/env tclsh
package require json
set started [clock milliseconds]
set leakage_cut 12   ;# percent below the start
set start_miss 5     ;# percent of the period that the start may miss setup by
set start_fast_vt 10 ;# percent of the start's standard cells that are LVT or SLVT

set usage "usage: judge.tcl -start SIGNOFF -start_endpoints DUMPS -result SIGNOFF -result_endpoints DUMPS -drc_windows FOLDER\
    \[-noedit SIGNOFF -noedit_endpoints DUMPS -drc_noedit FOLDER\] \[-baseline SIGNOFF -baseline_endpoints DUMPS\] \[-slow SS\] \[-fast FF\]\
    \[-pending FILE -block NAME\]"
set options [dict create -slow SS -fast FF]
foreach {key value} $argv {
    if {$key ni {-start -start_endpoints -result -result_endpoints -noedit -noedit_endpoints
                 -baseline -baseline_endpoints -drc_windows -drc_noedit -slow -fast -pending -block} || $value eq ""} {
        puts stderr $usage
        exit 2
    }
    dict set options $key $value
}
set slow [dict get $options -slow]
set fast [dict get $options -fast]

proc refuse {message} {
    puts "FAIL  input: $message"
    puts "JUDGE FAIL: an input is missing or unreadable, so nothing is judged"
    exit 2
}

proc read_text {path} {
    if {![file isfile $path]} { refuse "$path does not exist" }
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

proc tsv_rows {path} {
    lmap line [lrange [split [string trimright [read_text $path] \n] \n] 1 end] { split $line \t }
}

proc number {value what} {
    if {![string is double -strict $value]} { refuse "$what is not a number: '$value'" }
    return $value
}

# READ ONE RUN
proc load_run {name folder dumps} {
    global slow fast
    set run [dict create name $name folder $folder]
    set report [file join $folder report.json]
    if {[catch {json::json2dict [read_text $report]} json]} { refuse "$report: $json" }
    foreach key {verdict figures checks} {
        if {![dict exists $json $key]} { refuse "$report has no $key" }
    }
    dict set run verdict [dict get $json verdict]
    # A check that signoff did not run on this layout is left out here, and a bar that needs it refuses.
    dict set run checks {}
    dict for {check body} [dict get $json checks] {
        if {![dict exists $body status]} { refuse "$report: check $check has no status" }
        set failed {}
        if {[dict exists $body items]} {
            foreach item [dict get $body items] {
                if {[dict get $item status] ne "pass"} { lappend failed [dict get $item name] }
            }
        }
        dict set run checks $check [dict create status [dict get $body status] failed $failed]
    }
    if {![dict exists $json figures cell_area_um2]} { refuse "$report has no cell_area_um2: run signoff with the layout group" }
    dict set run area [number [dict get $json figures cell_area_um2] "$report cell_area_um2"]

    # Leakage of the standard cells at the power corner. Macros are left out, since their views carry no real leakage.
    set total ""
    if {[dict exists $json checks power items]} {
        foreach item [dict get $json checks power items] {
            if {[dict get $item name] eq "total"} { set total [dict get $item text] }
        }
    }
    if {![regexp {corner (\S+)$} $total -> corner]} { refuse "$report gives no power corner: the power check did not run" }
    if {$corner ne $fast} { refuse "$report measured power at $corner, and leakage is judged at $fast" }
    set kinds [dict create]
    foreach row [tsv_rows [file join $folder placement survey.tsv]] {
        if {[lindex $row 0] eq "master"} { dict set kinds [lindex $row 1] [lindex $row 2] }
    }
    set leakage 0.0
    set macros 0
    foreach row [tsv_rows [file join $folder power instances.tsv]] {
        lassign $row instance cell - - watts
        if {![dict exists $kinds $cell]} { refuse "power/instances.tsv of $name names $cell, which the layout survey lacks" }
        if {[string match BLOCK* [dict get $kinds $cell]] || [string match PAD* [dict get $kinds $cell]]} {
            incr macros
            continue
        }
        set leakage [expr {$leakage + [number $watts "leakage of $instance"]}]
    }
    dict set run leakage [expr {$leakage * 1e6}]
    dict set run macros $macros
    set cells [dict create]
    foreach row [tsv_rows [file join $folder power instances.tsv]] {
        set cell [lindex $row 1]
        if {[dict get $kinds $cell] eq "CORE"} { dict incr cells $cell }
    }
    dict set run cells $cells

    set modes [lsort [lmap path [glob -nocomplain -type d [file join $folder timing *]] { file tail $path }]]
    if {![llength $modes]} { refuse "$folder has no timing folder: run signoff with the timing group" }
    dict set run modes $modes
    foreach mode $modes {
        foreach corner [list $slow $fast] {
            set scene ${mode}_$corner
            set place [file join $folder timing $mode $corner]
            foreach kind {max_slew max_capacitance max_fanout} {
                dict set run electrical $scene $kind [violators [file join $place $kind.rpt]]
            }
            dict set run endpoints $scene [load_endpoints [file join $dumps $scene.tsv] $report]
            foreach side {setup hold} {
                set figure ${side}_slack_${mode}_${corner}_ns
                if {[dict exists $json figures $figure]} { dict set run signoff $scene $side [expr {[dict get $json figures $figure] * 1e3}] }
            }
        }
    }
    return $run
}

proc violators {path} {
    set pins {}
    foreach line [split [read_text $path] \n] {
        if {[regexp {^(\S+)\s.*\((MET|VIOLATED)\)\s*$} $line -> pin verdict]} {
            if {$verdict eq "VIOLATED"} { lappend pins $pin }
        } elseif {[regexp {\d} $line]} {
            refuse "$path: cannot read '$line'"
        }
    }
    lsort -unique $pins
}

proc load_endpoints {path report} {
    set text [read_text $path]
    set lines [split [string trimright $text \n] \n]
    if {![string match "#judge-endpoints*" $text] || [lindex $lines 1] ne "side\tpin\tslack\trole\tperiod"} {
        refuse "$path is no endpoint dump of this judge"
    }
    # A dump older than the signoff run it goes with may be of another layout.
    if {[file mtime $path] < [file mtime $report]} { refuse "$path is older than $report" }
    set found [dict create setup {} hold {} period {}]
    foreach line [lrange $lines 2 end] {
        set row [split $line \t]
        lassign $row side pin slack role period
        if {$side ni {setup hold} || [llength $row] != 5} { refuse "$path: cannot read '$line'" }
        dict set found $side $pin [number $slack "$path slack of $pin"]
        if {$side eq "setup" && $period ne "-"} { dict set found period $pin [number $period "$path period of $pin"] }
    }
    if {![dict size [dict get $found setup]]} { refuse "$path holds no setup endpoint" }
    return $found
}

# SUMMARIES
proc lowest {slacks} {
    set value Inf
    dict for {- slack} $slacks { set value [expr {min($value, $slack)}] }
    return $value
}

proc worst {slacks} {
    expr {min(0.0, [lowest $slacks])}
}

proc total {slacks} {
    set value 0.0
    dict for {- slack} $slacks { if {$slack < 0} { set value [expr {$value + $slack}] } }
    return $value
}

proc failing {slacks} {
    dict keys [dict filter $slacks script {- slack} { expr {$slack < 0} }]
}

# PENDING
# A bar that is a listed miss is printed as OPEN with its reason and does not fail the judge. A listed bar that
# passes fails, so that its row is removed. Rows are BLOCK:BAR, a tab and the reason; * matches within a name.
set pending [dict create]
if {[dict exists $options -pending]} {
    if {![dict exists $options -block]} { refuse "-pending needs -block" }
    foreach line [split [read_text [dict get $options -pending]] \n] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        if {[llength $fields] < 2 || [string trim [lindex $fields 1]] eq ""} { refuse "pending row without a reason: '$line'" }
        lassign [split [lindex $fields 0] :] block key
        if {$block eq [dict get $options -block]} { dict set pending $key [lindex $fields 1] }
    }
}
set used [dict create]

set failures 0
set open 0
proc bar {ok name text} {
    global failures open pending used
    set reason ""
    dict for {key why} $pending {
        if {[string match $key $name]} { set reason $why; dict set used $key 1; break }
    }
    if {$ok && $reason ne ""} {
        incr failures
        puts [format "%-5s %-32s %s (listed as pending, but it passes: remove the row)" FAIL $name $text]
    } elseif {$ok} {
        puts [format "%-5s %-32s %s" PASS $name $text]
    } elseif {$reason ne ""} {
        incr open
        puts [format "%-5s %-32s %s (pending: %s)" OPEN $name $text $reason]
    } else {
        incr failures
        puts [format "%-5s %-32s %s" FAIL $name $text]
    }
}

# LOAD
set runs [dict create]
foreach name {start result noedit baseline} {
    if {![dict exists $options -$name]} continue
    if {![dict exists $options -${name}_endpoints]} { refuse "-$name needs -${name}_endpoints" }
    set step [clock milliseconds]
    dict set runs $name [load_run $name [dict get $options -$name] [dict get $options -${name}_endpoints]]
    puts [format "judge: %-8s %s, signoff %s, %d macros left out of leakage, read in %.1f s" $name [dict get $options -$name] \
        [dict get $runs $name verdict] [dict get $runs $name macros] [expr {([clock milliseconds] - $step) / 1000.0}]]
}
foreach name {start result} {
    if {![dict exists $runs $name]} { refuse "-$name is required" }
}
if {![dict exists $options -drc_windows]} { refuse "-drc_windows is required" }
set start [dict get $runs start]
set result [dict get $runs result]
set modes [dict get $start modes]
dict for {name run} $runs {
    if {[dict get $run modes] ne $modes} { refuse "$name is timed in modes [dict get $run modes], the start in $modes" }
}

# AGREEMENT
# The fresh timer must find the worst slack that signoff reported, or the two read the layout differently.
set apart 0.0
dict for {name run} $runs {
    dict for {scene sides} [dict get $run endpoints] {
        foreach side {setup hold} {
            if {![dict exists $run signoff $scene $side]} { refuse "$name: signoff reports no $side slack for $scene" }
            set fresh [lowest [dict get $sides $side]]
            set reported [dict get $run signoff $scene $side]
            if {abs($fresh - $reported) > 0.5} {
                refuse [format "%s %s %s: OpenSTA finds %.1f ps, signoff %.1f ps" $name $scene $side $fresh $reported]
            }
            set apart [expr {max($apart, abs($fresh - $reported))}]
        }
    }
}
puts [format "judge: OpenSTA and signoff agree on the worst slack of every scene within %.2f ps" $apart]

# START
# A start that does not qualify makes every other bar meaningless, so it is judged first and by name.
foreach mode $modes {
    set scene ${mode}_$slow
    set slacks [dict get $start endpoints $scene setup]
    set periods [dict get $start endpoints $scene period]
    if {![dict size $periods]} { refuse "the start's $scene dump gives no clock period" }
    # An endpoint with no capture clock (a max-delay path) is held to the shortest period of its scene.
    set shortest [tcl::mathfunc::min {*}[dict values $periods]]
    set late {}
    set worst_share 0.0
    set worst_text "no endpoint fails"
    dict for {pin slack} $slacks {
        if {$slack >= 0} continue
        set period [expr {[dict exists $periods $pin] ? [dict get $periods $pin] : $shortest}]
        set share [expr {-100.0 * $slack / $period}]
        if {$share > $start_miss} { lappend late $pin }
        if {$share > $worst_share} {
            set worst_share $share
            set worst_text [format "%s at %.1f ps, %.1f%% of its %.0f ps period" $pin $slack $share $period]
        }
    }
    bar [expr {![llength $late]}] start/setup/$scene [format "%d endpoints miss by more than %g%% of the period, worst %s" \
        [llength $late] $start_miss $worst_text]
}
set fast_vt 0
set standard 0
dict for {cell count} [dict get $start cells] {
    incr standard $count
    if {[regexp {_(L|SL)$} $cell]} { incr fast_vt $count }
}
set share [expr {$standard ? 100.0 * $fast_vt / $standard : 0.0}]
bar [expr {$share >= $start_fast_vt}] start/vt [format "%d of %d standard cells LVT or SLVT, %.1f%% (at least %g%%)" \
    $fast_vt $standard $share $start_fast_vt]
set broken {}
foreach scene [lsort [dict keys [dict get $start endpoints]]] {
    set count [llength [failing [dict get $start endpoints $scene hold]]]
    if {$count} { lappend broken [format "%s %d, worst %+.1f ps" $scene $count [lowest [dict get $start endpoints $scene hold]]] }
}
bar [expr {![llength $broken]}] start/hold [format "%d scenes with hold violations%s" [llength $broken] \
    [expr {[llength $broken] ? ": [join $broken {; }]" : ""}]]

# LEAKAGE
set before [dict get $start leakage]
set after [dict get $result leakage]
set saved [expr {$before > 0 ? 100.0 * ($before - $after) / $before : 0.0}]
bar [expr {$before > 0 && $saved >= $leakage_cut}] leakage/start [format "%.4g uW at %s against %.4g uW at the start, %.1f%% lower (at least %g%%)" \
    $after $fast $before $saved $leakage_cut]
if {[dict exists $runs baseline]} {
    set stock [dict get $runs baseline leakage]
    bar [expr {$after < $stock}] leakage/baseline [format "%.4g uW against the baseline's %.4g uW, which is %.1f%% below the start" \
        $after $stock [expr {$before > 0 ? 100.0 * ($before - $stock) / $before : 0.0}]]
} else {
    bar 0 leakage/baseline "no baseline was given"
}

# HOLD
foreach scene [lsort [dict keys [dict get $result endpoints]]] {
    set slacks [dict get $result endpoints $scene hold]
    set lost [llength [lmap pin [dict keys [dict get $start endpoints $scene hold]] { if {[dict exists $slacks $pin]} continue; set pin }]]
    set count [llength [failing $slacks]]
    bar [expr {!$count && !$lost}] hold/$scene [format "%d of %d endpoints fail, worst %+.1f ps%s" $count [dict size $slacks] [lowest $slacks] \
        [expr {$lost ? ", $lost start endpoints untimed" : ""}]]
}

# SETUP
# The no-edit run sets the noise band: WNS and TNS may lose what it lost, and an endpoint that fails there is excused.
foreach mode $modes {
    set scene ${mode}_$slow
    set was [dict get $start endpoints $scene setup]
    set now [dict get $result endpoints $scene setup]
    set noise [expr {[dict exists $runs noedit] ? [dict get $runs noedit endpoints $scene setup] : {}}]
    foreach figure {wns tns} command {worst total} {
        set a [$command $was]
        set b [$command $now]
        if {[dict exists $runs noedit]} {
            set c [$command $noise]
            set band [expr {max(0.0, $a - $c)}]
            set source [format "%.1f ps in the no-edit run" $c]
        } else {
            set band 0.0
            set source "no no-edit run given"
        }
        bar [expr {$b >= $a - $band}] setup_$figure/$scene \
            [format "%.1f ps against %.1f ps at the start, %.1f ps worse allowed (%s)" $b $a $band $source]
    }
    set broken {}
    set excused 0
    dict for {pin slack} $was {
        if {$slack < 0} continue
        if {![dict exists $now $pin]} { lappend broken "$pin untimed"; continue }
        if {[dict get $now $pin] >= 0} continue
        if {[dict exists $noise $pin] && [dict get $noise $pin] < 0} { incr excused; continue }
        lappend broken [format "%s %.1f ps" $pin [dict get $now $pin]]
    }
    bar [expr {![llength $broken]}] setup_endpoints/$scene [format "%d of the endpoints that met at the start fail%s, %d excused by the no-edit run%s" \
        [llength $broken] [expr {[llength $broken] ? " ([join [lrange $broken 0 2] {, }])" : ""}] $excused \
        [expr {[dict exists $runs noedit] ? "" : " (none given)"}]]
}

# ELECTRICAL
foreach kind {max_slew max_capacitance max_fanout} {
    set new {}
    dict for {scene kinds} [dict get $result electrical] {
        foreach pin [dict get $kinds $kind] {
            if {$pin ni [dict get $start electrical $scene $kind]} { lappend new "$pin ($scene)" }
        }
    }
    bar [expr {![llength $new]}] electrical/$kind [format "%d new violations%s" [llength $new] \
        [expr {[llength $new] ? ": [join [lrange $new 0 2] {, }]" : ""}]]
}

# LAYOUT
# Each of signoff's layout checks must pass on the result, or fail only in items that fail at the start too. LVS is
# the check that the GDS carries the database's wiring, and DRC samples windows of the die. A check that the start's
# run left out counts as passed there, so the result must pass it outright.
foreach check {placement routing parasitics lvs drc} {
    if {![dict exists $result checks $check]} { refuse "the result's signoff run has no $check check" }
    set was [expr {[dict exists $start checks $check] ? [dict get $start checks $check] : {status "not run" failed {}}}]
    set now [dict get $result checks $check]
    set new [lmap item [dict get $now failed] { if {$item in [dict get $was failed]} continue; set item }]
    set ok [expr {[dict get $now status] eq "pass" || ([dict get $now status] eq "fail" && ![llength $new])}]
    bar $ok signoff/$check [format "signoff's %s check: %s, %s at the start%s" $check [dict get $now status] [dict get $was status] \
        [expr {[llength $new] ? ", new failures [join [lrange $new 0 2] {, }]" : ""}]]
}

# DRC WINDOWS
# The flow's deck on every window where the result differs from the start. A new marker in a rule that stock blocks
# break counts unless the no-edit reroute has one of the same rule on the same place in the same windows, because every
# reroute adds some, and is judged in a bar of its own. Every other new marker counts.
proc drc_summary {folder} {
    set figures [dict create]
    foreach row [tsv_rows [file join $folder summary.tsv]] { dict set figures [lindex $row 0] [lindex $row 1] }
    return $figures
}

proc drc_markers {path columns} {
    set rows [tsv_rows $path]
    foreach row $rows {
        if {[llength $row] != $columns} { refuse "$path: cannot read '[join $row \t]'" }
        foreach value [lrange $row 1 4] { number $value "$path coordinate" }
    }
    return $rows
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

set folder [dict get $options -drc_windows]
set figures [drc_summary $folder]
if {[dict exists $figures error]} {
    bar 0 drc_windows "the deck could not run: [dict get $figures error]"
    bar 0 drc_windows/stock "the deck could not run on the result"
} else {
    foreach name {windows die_windows new_markers new_stock_markers start_markers result_markers seconds} {
        if {![dict exists $figures $name]} { refuse "$folder/summary.tsv gives no $name" }
        number [dict get $figures $name] "$folder/summary.tsv $name"
    }
    set against [dict create start {} noedit {}]
    foreach row [drc_markers [file join $folder new.tsv] 6] {
        set side [lindex $row 5]
        if {![dict exists $against $side]} { refuse "$folder/new.tsv: a marker held against '$side'" }
        dict lappend against $side [lrange $row 0 4]
    }
    foreach {side figure} {start new_markers noedit new_stock_markers} {
        if {[llength [dict get $against $side]] != [dict get $figures $figure]} {
            refuse "$folder/new.tsv holds [llength [dict get $against $side]] markers against the $side, the summary $figure [dict get $figures $figure]"
        }
    }

    # A stock-rule marker is excused by a marker of the no-edit layout of the same rule whose box meets its own. Marker
    # boxes may be lines, so boxes that only touch count as meeting.
    set problem ""
    set stock [dict get $against noedit]
    set counted $stock
    if {![dict exists $options -drc_noedit]} {
        set source "no no-edit deck given"
    } else {
        set other [dict get $options -drc_noedit]
        set noedit_figures [drc_summary $other]
        if {[dict exists $noedit_figures error]} {
            set problem "the deck could not run on the no-edit layout: [dict get $noedit_figures error]"
        } elseif {[read_text [file join $other windows.tsv]] ne [read_text [file join $folder windows.tsv]]} {
            set problem "the no-edit layout was checked in other windows than the result"
        } else {
            set places [dict create]
            foreach row [drc_markers [file join $other markers.tsv] 5] { dict lappend places [lindex $row 0] [lrange $row 1 4] }
            set counted {}
            foreach marker $stock {
                set excused 0
                if {[dict exists $places [lindex $marker 0]]} {
                    foreach place [dict get $places [lindex $marker 0]] {
                        if {[overlaps [lrange $marker 1 4] $place]} { set excused 1; break }
                    }
                }
                if {!$excused} { lappend counted $marker }
            }
            if {![dict exists $noedit_figures new_stock_markers]} { refuse "$other/summary.tsv gives no new_stock_markers" }
            set source "[number [dict get $noedit_figures new_stock_markers] "$other/summary.tsv new_stock_markers"] new in those\
                rules in the no-edit reroute"
        }
    }
    set rules [lmap {name count} $figures { if {![regexp {^new/(.+)} $name -> rule]} continue; format "%s %d" $rule $count }]
    set places [lmap marker [lrange $counted 0 2] { format "%s at (%s, %s)" {*}[lrange $marker 0 2] }]
    bar [expr {[dict get $figures new_markers] == 0}] drc_windows [format "%d new markers%s in %d of %d windows\
        (%d in the result, %d at the start), %.0f s" \
        [dict get $figures new_markers] [expr {[llength $rules] ? " ([join [lrange $rules 0 3] {, }])" : ""}] \
        [dict get $figures windows] [dict get $figures die_windows] [dict get $figures result_markers] [dict get $figures start_markers] \
        [dict get $figures seconds]]
    if {$problem ne ""} {
        bar 0 drc_windows/stock "[llength $stock] new markers in rules that stock blocks break, and $problem"
    } else {
        bar [expr {![llength $counted]}] drc_windows/stock [format "%d new markers in rules that stock blocks break, %d of them\
            not in the no-edit reroute%s (%s)" [llength $stock] [llength $counted] \
            [expr {[llength $places] ? ": [join $places {, }]" : ""}] $source]
    }
}

# EQUIVALENCE
# signoff's equiv check on the result, run with the start's netlist as its reference.
if {![dict exists $result checks equiv]} { refuse "the result's signoff run has no equiv check" }
set proof [dict get $result checks equiv]
bar [expr {[dict get $proof status] eq "pass"}] equivalence [format "the result's netlist against the start's: %s%s" [dict get $proof status] \
    [expr {[llength [dict get $proof failed]] ? ", failing [join [lrange [dict get $proof failed] 0 3] {, }]" : ""}]]

# AREA
set a [dict get $start area]
set b [dict get $result area]
bar [expr {$b <= $a}] area [format "%.3f um2 of cells against %.3f um2 at the start (%+.2f%%)" $b $a [expr {100.0 * ($b - $a) / $a}]]

puts [format "judge: wall %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
dict for {key why} $pending {
    if {![dict exists $used $key]} {
        incr failures
        puts [format "%-5s %-32s %s" FAIL $key "a pending row that matches no bar"]
    }
}
if {$failures} {
    puts "JUDGE FAIL: $failures bars failed"
    exit 1
}
if {$open} {
    puts "JUDGE OPEN: $open bars failed, each listed as pending"
    exit 0
}
puts "JUDGE PASS"
