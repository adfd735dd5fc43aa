# ============================================================================
# unconnected_supply.tcl  Stage write refused with one supply pin open
# ============================================================================

# Run from the project root on a database whose supplies are whole, such as
#   DB=build/eolienne/3_5_detail_place.odb openroad -exit tests/cases/flow/unconnected_supply.tcl
# It must stop with FLW-0020 on exactly one pin. The ground net's connection
# rules are taken out first, so that global_connect cannot mend the pin.
source flow/settings.tcl
read_db $::env(DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        set pin [$inst findITerm VSS]
        break
    }
}
foreach rule [$block getGlobalConnects] {
    if {[[$rule getNet] getName] eq "VSS"} {
        odb::dbGlobalConnect_destroy $rule
    }
}
$pin disconnect

write_stage /tmp/unconnected_supply.odb
puts "write_stage wrote a database with [$inst getName]/VSS on no net"
exit 1
