set platform $::env(PLATFORM_DIR)
source $platform/liberty_suppressions.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

set failures 0
proc check {ok text} {
    if {$ok} {
        puts "check: pass  $text"
    } else {
        puts "check: FAIL  $text"
        incr ::failures
    }
}

set block [ord::get_db_block]
set core [$block getCoreArea]

# macros inside the core, apart from each other, fixed
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
check [expr {[llength $macros] == 6}] "[llength $macros] macros placed"
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    check $inside "[$inst getName] inside the core"
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] fixed"
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        set overlap [expr {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]}]
        if {$overlap} {
            check 0 "[$inst getName] overlaps [$other getName]"
        }
    }
}

# legal placement of every instance
set placement_errors [catch {check_placement -verbose} message]
check [expr {!$placement_errors}] "check_placement [expr {$placement_errors ? $message : {clean}}]"

# every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 5} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
            }
        }
    }
}
check [expr {$open_supplies == 0}] "$open_supplies supply pins off their nets"
foreach name {VDD VSS} {
    set net [$block findNet $name]
    check [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}] "$name has block pins"
}

puts "placed check: $failures failures"
if {$failures} {
    exit 1
}
