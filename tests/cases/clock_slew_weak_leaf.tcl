# the leaf buffer with the most clock pins drives them as the smallest buffer
set leaf ""
set most 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set loads [llength [[[$inst findITerm Y] getNet] getITerms]]
  if {$loads > $most} {
    set most $loads
    set leaf $inst
  }
}
$leaf swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
puts "case: [$leaf getName] drives $most pins as BUFx2_ASAP7_75t_R"
