# Bad clock tree for the clock tree check: the first SRAM's clock pin is moved from its buffer to the root
# of the tree, so that the SRAM is clocked far ahead of the flops. The check must fail on clk_sram_early.

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $root
    puts "early_sram: [$inst getName] moved to [$root getName]"
    break
  }
}
write_def $::env(BAD_DEF)
