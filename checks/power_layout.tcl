# A sign-off run's layout as DEF and LEF, for a timer that can't read its database

if {[catch {
    read_db $::env(POWER_ODB)
    set out $::env(POWER_LAYOUT)
    file mkdir $out
    write_def $out/final.def

    # The database writes no units into the technology LEF, so they go first
    set tech [ord::get_db_tech]
    odb::write_tech_lef $tech $out/tech.part.lef
    set body [read [set file [open $out/tech.part.lef]]]
    close $file
    set file [open $out/tech.lef w]
    puts $file "VERSION 5.8 ;\nUNITS\n  DATABASE MICRONS [$tech getDbUnitsPerMicron] ;\nEND UNITS\n"
    puts -nonewline $file $body
    close $file
    file delete $out/tech.part.lef

    set names {}
    foreach lib [[ord::get_db] getLibs] {
        odb::write_macro_lef $lib $out/[$lib getName].lef
        lappend names [$lib getName].lef
    }
    set file [open $out/lefs.txt w]
    puts $file [join $names \n]
    close $file
} message]} {
    puts "Error: $message"
    exit 1
}
puts "LAYOUT WRITTEN"
