# Bad clock case for layout-checks-bad: bank 0's macro clock tapped from the clk_core port net
source flow/setup.tcl
read_db $build_dir/5_clock.odb
set block [ord::get_db_block]

# The port net reaches the pin long before the bank's registers, so the lead goes far above its limit
set macro [$block findInst {gen_bank\[0\].u_bank.u_ram.u_macro}]
if {$macro eq "NULL"} { error "no bank 0 macro in the clock tree database" }
set clock_pin [$macro findITerm clk]
puts "early macro tap: [$macro getName]/clk moved from [[$clock_pin getNet] getName] to clk_core"
$clock_pin disconnect
$clock_pin connect [$block findNet clk_core]
write_db $::env(CASE_ODB)
