# Metal-only ECO results of either level: the released database with the change list's edits and
# the changed nets' wiring from the router, checked against the spliced DEF in ECO_OUT, then its
# netlist and parasitics

set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl
source flow/$level/load.tcl
source flow/routing.tcl
set out $::env(ECO_OUT)

# The released database keeps every held wire as the router wrote it, so held nets extract as in
# the release. A database read from the DEF decodes the same wires into other segments and gives
# them up to 40% more resistance.
# The top's finish stage writes its DEF from the ECO stage's database and no database of its own.
read_db [expr {$level eq "top" ? "$build/eco.odb" : "$build/final.odb"}]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
source flow/eco_changes.tcl

# Statements of the named nets in a DEF's NETS section
proc def_net_statements {path names} {
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    if {$start < 0 || $end < 0} { error "$path has no NETS section" }
    set statements {}
    foreach statement [split [string map {"\n    - " \x01} [string range $text $start $end]] \x01] {
        set name [string map {\\ {}} [lindex [split $statement] 0]]
        if {$name in $names} { dict set statements $name $statement }
    }
    return $statements
}

# A net's DEF routing, segment by segment, into a new wire
proc encode_wiring {block tech net statement} {
    set tokens [regexp -all -inline {\(|\)|[^\s()]+} $statement]
    set index [lsearch -exact $tokens ROUTED]
    if {$index < 0} { return 0 }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set count [llength $tokens]
    set x 0
    set y 0
    set paths 0
    while {$index < $count && [lindex $tokens $index] in {ROUTED NEW}} {
        incr index
        set layer [$tech findLayer [lindex $tokens $index]]
        if {$layer eq "NULL"} { error "[$net getName]: no layer [lindex $tokens $index]" }
        incr index
        $encoder newPath $layer ROUTED
        incr paths
        while {$index < $count} {
            set token [lindex $tokens $index]
            if {$token in {NEW + ;}} break
            if {$token eq "("} {
                lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 3}]] px py close
                if {$close ne ")"} { error "[$net getName]: a point with an extension or no end near token $index" }
                if {$px ne "*"} { set x $px }
                if {$py ne "*"} { set y $py }
                $encoder addPoint $x $y
                incr index 4
            } elseif {$token eq "RECT"} {
                lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
                $encoder addRect $x1 $y1 $x2 $y2
                incr index 7
            } else {
                set via [$tech findVia $token]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    set via [$block findVia $token]
                    if {$via eq "NULL"} { error "[$net getName]: unknown via or keyword $token" }
                    $encoder addVia $via
                }
                incr index
            }
        }
    }
    $encoder end
    return $paths
}

# Changed nets' wiring
set statements [def_net_statements $out/routed.def $changed]
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {![dict exists $statements $name]} { error "routed.def has no net $name" }
    puts "eco: $name, [encode_wiring $block $tech $net [dict get $statements $name]] paths"
}

# The database must write the spliced DEF again, apart from the header and the place of the new
# nets, which the splice appends and the database sorts in. The database's DEF is then the final
# one.
write_def $out/database.def
proc def_statements {path} {
    set file [open $path]
    set text [read $file]
    close $file
    lsort [split [string map {"\n    - " \x01 "\nEND NETS" \x01END} [string range $text [string first "\nDIEAREA" $text] end]] \x01]
}
if {[def_statements $out/database.def] ne [def_statements $out/final.def]} {
    error "the database's DEF differs from the spliced $out/final.def"
}
file rename -force $out/final.def $out/spliced.def
file rename -force $out/database.def $out/final.def

# Router rules on the whole layout
detailed_route -check_only -output_drc $out/final_drc.rpt
require_clean $out/final_drc.rpt

write_db $out/final.odb

set physical {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} { lappend physical $name }
}
write_verilog -remove_cells [lsort -unique $physical] $out/final.v

# Parasitics
# The kit has one set of extraction rules, so both corners' files hold the same values.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final_slow.spef
file copy -force $out/final_slow.spef $out/final_fast.spef
