# Every third logic cell of CASE_SOURCE goes to its SLVT twin, a third of
# the cells against the 28% allowed.
read_db $::env(CASE_SOURCE)
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set block [ord::get_db_block]

set index 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem] || [$master getType] ne "CORE"} {
    continue
  }
  if {[incr index] % 3 != 0} {
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    error "no SLVT twin of [$master getName]"
  }
  $inst swapMaster $twin
  incr swapped
}
puts "slvt swap: $swapped of $index cells swapped"
write_db $::env(CASE_DATABASE)
