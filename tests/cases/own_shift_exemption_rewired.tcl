# The top with the scan enable pin of one symbol register that the configuration word reaches
# moved to a net of its own, which nothing drives. The shift exemption check must reject the
# database this writes, since that register's D pin would then be read in shift.
read_db $::env(TOP_ODB)
set block [ord::get_db_block]

set target ""
foreach inst [$block getInsts] {
    if {[string match {u_regs_sym/counts*} [string map {\\ ""} [$inst getName]]]
            && [string match SDFH* [[$inst getMaster] getName]]} {
        set target $inst
        break
    }
}
if {$target eq ""} {
    error "no scan flop of u_regs_sym/counts in the top"
}
set enable [$target findITerm SE]
$enable disconnect
$enable connect [odb::dbNet_create $block shift_exemption_bad_case]
puts "[$target getName]/SE now on shift_exemption_bad_case"

file mkdir [file dirname $::env(BAD_ODB)]
write_db $::env(BAD_ODB)
