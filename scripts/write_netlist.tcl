# Netlist of a database for simulation

set odb_file $::env(CHECK_ODB)
set netlist_file $::env(NETLIST_OUT)

if { [catch {
  puts "Reading $odb_file"
  read_db $odb_file
  set block [ord::get_db_block]

  # Rename nets that share an instance's name
  # Verilog keeps nets and instances in one name space, so the simulators
  # refuse a netlist in which a lockup latch and its output net share a name.
  set renamed 0
  foreach inst [$block getInsts] {
    set net [$block findNet [$inst getName]]
    if { $net ne "NULL" } {
      puts "note: net [$net getName] has the name of an instance, written as [$net getName]_net"
      $net rename "[$net getName]_net"
      incr renamed
    }
  }

  write_verilog $netlist_file
  puts "Wrote $netlist_file ([llength [$block getInsts]] instances, $renamed nets renamed)"
} message] } {
  puts "FAIL netlist from $odb_file: $message"
  exit 1
}
exit 0
