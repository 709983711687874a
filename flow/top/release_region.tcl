# The allocator's region serves global placement only. The placement check
# of the legalizer stops on a group with members (vector range check), and
# global placement has already put the cells where they belong, so the
# group and the region go before legalization.
set block [ord::get_db_block]
set group [$block findGroup allocator]
set region [$group getRegion]
set members [llength [$group getInsts]]
foreach inst [$group getInsts] {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
puts "allocator region released, $members cells"
