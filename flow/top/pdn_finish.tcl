foreach fence $::stage_fences {
    odb::dbObstruction_destroy $fence
}
puts "stage M5 blockages removed: [llength $::stage_fences]"
