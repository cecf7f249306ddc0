#!/usr/bin/env tclsh
# Approved cell list

proc fail {message} {
    puts stderr "cell_list: error: $message"
    exit 1
}

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto
    set text [read $channel]
    close $channel
    return $text
}

# Split a name such as ICGx2p67DC_ASAP7_75t_R into {ICG 2.67 DC R}.
proc split_name {cell} {
    if {![regexp {^(.*)x(p[0-9]+|[0-9]+(?:p[0-9]+)?)([A-Za-z]*)_ASAP7_75t_([A-Z]+)$} $cell -> base drive variant vt]} {
        return {}
    }
    if {[string index $drive 0] eq "p"} {
        set drive "0.[string range $drive 1 end]"
    } else {
        set drive [string map {p .} $drive]
    }
    return [list $base $drive $variant $vt]
}

# Input sizes of the AND/OR groups, from AOI311 or A2O1A1O1I
proc input_groups {base} {
    if {[regexp {^(?:AOI|OAI|AO|OA)([0-9]+)$} $base -> digits]} {
        return [split $digits ""]
    }
    if {[regexp {^(?:[AO][0-9])+I?$} $base]} {
        return [regexp -all -inline {[0-9]} $base]
    }
    return {}
}

# Removal rules, in report order
set rules {
    drive_below_x1    {drive strength below x1}
    three_input_group {AOI, OAI, AO or OA cell with a three-input group}
    adder_majority    {majority or adder cell}
    latch             {latch other than an integrated clock gate}
}

proc matching_rules {cell} {
    set parts [split_name $cell]
    if {![llength $parts]} {
        return {}
    }
    lassign $parts base drive
    set found {}
    if {$drive < 1.0} {
        lappend found drive_below_x1
    }
    foreach size [input_groups $base] {
        if {$size >= 3} {
            lappend found three_input_group
            break
        }
    }
    if {[regexp {^(MAJ|FA|HA)} $base]} {
        lappend found adder_majority
    }
    if {[regexp {^(DHL|DLL)} $base]} {
        lappend found latch
    }
    return $found
}

# Parse arguments
set out_dir build/lib
set sources {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    if {$word eq "-out"} {
        incr index
        set out_dir [lindex $argv $index]
    } else {
        lappend sources $word
    }
}
if {![llength $sources]} {
    fail "usage: cell_list.tcl ?-out DIR? LIBERTY_DIR_OR_FILE..."
}

# Collect Liberty files of the RVT, LVT and SLVT flavours
set files {}
foreach source $sources {
    if {[file isdirectory $source]} {
        foreach path [lsort [glob -nocomplain -directory $source *.lib *.lib.gz]] {
            if {[regexp {_(RVT|LVT|SLVT)_} [file tail $path]]} {
                lappend files $path
            }
        }
    } elseif {[file isfile $source]} {
        lappend files $source
    } else {
        fail "$source: no such file or folder"
    }
}
if {![llength $files]} {
    fail "no RVT, LVT or SLVT Liberty file found in $sources"
}
puts "cell_list: reading [llength $files] Liberty files"

# Read cell names from every file
array set library_of {}
foreach path $files {
    if {[catch {read_text $path} text]} {
        fail "$path: $text"
    }
    if {![regexp {(?n)^\s*library\s*\(\s*"?[^)"\s]+"?\s*\)\s*\{} $text]} {
        fail "$path: no library group"
    }
    set names [regexp -all -inline {(?n)^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{} $text]
    set heads [regexp -all -inline {(?n)^\s*cells?(?![A-Za-z0-9_]).*$} $text]
    if {[llength $heads] != [llength $names] / 2} {
        foreach head $heads {
            if {![regexp {^\s*cell\s*\(\s*"?[A-Za-z0-9_]+"?\s*\)\s*\{} $head]} {
                fail "$path: cannot parse cell group '[string trim $head]'"
            }
        }
    }
    set count 0
    foreach {match name} $names {
        if {![llength [split_name $name]]} {
            fail "$path: cell $name has no drive or flavour suffix"
        }
        set library_of($name) [file tail $path]
        incr count
    }
    if {$count == 0} {
        fail "$path: no cell could be parsed"
    }
}
set cells [lsort [array names library_of]]
puts "cell_list: [llength $cells] distinct cells"

# Apply the rules
set approved {}
set banned {}
foreach {rule text} $rules {
    set matched($rule) 0
}
foreach cell $cells {
    set hits [matching_rules $cell]
    if {[llength $hits]} {
        lappend banned [list $cell $hits]
        foreach rule $hits {
            incr matched($rule)
        }
    } else {
        lappend approved $cell
    }
}

# Report each rule and stop on one that removes nothing
set empty {}
foreach {rule text} $rules {
    puts [format "cell_list: %-18s %4d cells  (%s)" $rule $matched($rule) $text]
    if {$matched($rule) == 0} {
        lappend empty $rule
    }
}
if {[llength $empty]} {
    fail "rule [join $empty {, }] matched no cell"
}
if {![llength $approved]} {
    fail "every cell was removed"
}

# Count the approved cells by flavour
foreach vt {R L SL} {
    set flavour($vt) 0
}
foreach cell $approved {
    incr flavour([lindex [split_name $cell] 3])
}
puts "cell_list: approved [llength $approved], removed [llength $banned]\
      (RVT $flavour(R), LVT $flavour(L), SLVT $flavour(SL) approved)"

# Write the lists, replacing each file whole
file mkdir $out_dir
proc write_list {path lines} {
    set channel [open $path.tmp w]
    foreach line $lines {
        puts $channel $line
    }
    close $channel
    file rename -force $path.tmp $path
}
write_list [file join $out_dir approved.txt] $approved
write_list [file join $out_dir banned.txt] [lmap entry $banned {
    format "%-28s %s" [lindex $entry 0] [join [lindex $entry 1] ,]
}]
write_list [file join $out_dir dont_use.txt] [lmap entry $banned { lindex $entry 0 }]
puts "cell_list: wrote approved.txt, banned.txt and dont_use.txt in $out_dir"
