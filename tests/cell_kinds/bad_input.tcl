# ============================================================================
# bad_input.tcl  Finished stop with two cells of no known kind
# ============================================================================

read_db $::env(BAD_DATABASE)
set block [ord::get_db_block]
set db    [ord::get_db]

# A buffer under a name that no flow step gives, and a tie cell under a hold
# buffer's name
odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] stray_cell_1
odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] hold9999999

write_db $::env(BAD_COPY)
