# The slice with LVT logic cells turned into their SLVT twins until 34% of its cells are SLVT,
# two points over the limit. The SLVT check must reject the database this writes.
read_db $::env(SLICE_ODB)
set block [ord::get_db_block]

set logic {}
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    lappend logic $inst
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}

set wanted [expr {int(ceil(0.34 * [llength $logic]))}]
foreach inst $logic {
    if {$slvt >= $wanted} {
        break
    }
    set name [[$inst getMaster] getName]
    if {![string match *_L $name]} {
        continue
    }
    set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr slvt
    }
}
puts "$slvt of [llength $logic] cells are SLVT"

file mkdir [file dirname $::env(BAD_ODB)]
write_db $::env(BAD_ODB)
