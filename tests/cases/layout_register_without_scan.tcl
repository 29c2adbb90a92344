# one register of the synthesized kind, never replaced by a scan flop
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] unscanned_register]
$flop setLocation 20000 20000
$flop setPlacementStatus PLACED
