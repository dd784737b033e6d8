# Net names of the start database, for the cone patch

read_db build/flow/final.odb
set file [open build/eco1/flow/start_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  puts $file [$net getName]
}
close $file
