# Move a view pin to another layer

if {[llength $argv] != 1} {
    puts "move_view_pin: give the abstract to damage"
    exit 1
}
set abstract [lindex $argv 0]

# Refuse the real build folder
if {[file type [lindex [file split $abstract] 0]] eq "link"} {
    puts "move_view_pin: $abstract lies behind a link to the real build, run this in a copy"
    exit 1
}

# Put the in_frame pin on M5, where no west-edge pin belongs
set file [open $abstract]
set text [read $file]
close $file
if {![regexp -indices {PIN in_frame\n.*?END in_frame} $text block]} {
    puts "move_view_pin: no pin in_frame in $abstract"
    exit 1
}
set pin [string range $text {*}$block]
regsub -all {LAYER M4 ;} $pin {LAYER M5 ;} moved
if {$moved eq $pin} {
    puts "move_view_pin: in_frame has no M4 shape"
    exit 1
}
set text [string replace $text {*}$block $moved]
set file [open $abstract w]
puts -nonewline $file $text
close $file
puts "move_view_pin: in_frame moved to M5 in $abstract"
