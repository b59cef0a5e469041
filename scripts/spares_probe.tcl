# A copy of a level's database with one spare cell removed (PROBE_ODB, PROBE_CELL)

read_db $::env(PROBE_ODB)
set inst [[ord::get_db_block] findInst $::env(PROBE_CELL)]
if {$inst eq "NULL"} {
    puts "no cell $::env(PROBE_CELL) in $::env(PROBE_ODB)"
    exit 2
}
# The spare and its tie net are dont_touch, which the database itself enforces, so the marks go first.
$inst setDoNotTouch 0
set nets {}
foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend nets [$iterm getNet] }
}
foreach net $nets { $net setDoNotTouch 0 }
odb::dbInst_destroy $inst
foreach net $nets { $net setDoNotTouch 1 }
write_db $::env(PROBE_ODB)
