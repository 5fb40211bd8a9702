# Fill and decap cells for the rows, placed once the signal wires are in
# They have only M1 rails and obstructions, so the router does not need them ahead of routing.

proc fill_rows {} {
  filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
  global_connect
  check_supplies
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "FILLER*" [[$inst getMaster] getName]] || [string match "DECAP*" [[$inst getMaster] getName]]} {
      incr count
    }
  }
  puts "flow: placed $count fill and decap cells"
}
