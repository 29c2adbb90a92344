# every second placement row is gone, so the same cells fill twice the share of the rest
set index 0
foreach row [$block getRows] {
  if {$index % 2 == 0} {
    odb::dbRow_destroy $row
  }
  incr index
}
