# ASAP7 platform without the 256x128 SRAM

lassign $argv source target
set shape fakeram_256x128
if {$source eq "" || $target eq ""} {
    puts stderr "usage: tclsh flow/platform.tcl INSTALLED_PLATFORM COPY"
    exit 2
}

proc mentions {path shape} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set found [string match *$shape* [read $channel]]
    close $channel
    return $found
}

proc all_files {directory} {
    set found {}
    foreach path [glob -nocomplain -directory $directory *] {
        if {[file isdirectory $path]} {
            lappend found {*}[all_files $path]
        } else {
            lappend found $path
        }
    }
    return $found
}

# Copy the installed platform
puts "platform: copying $source to $target"
file delete -force $target
file mkdir [file dirname $target]
exec cp -a $source $target

# Delete the shape's own views and drop the lines of any list that names it
set edited {}
foreach path [all_files $target] {
    if {[file rootname [file tail $path]] eq $shape} {
        puts "platform: removing [string range $path [string length $target/] end]"
        file delete $path
    } elseif {[mentions $path $shape] && ![string match *.gz $path]} {
        puts "platform: dropping $shape from [string range $path [string length $target/] end]"
        set channel [open $path r]
        set lines [split [read $channel] \n]
        close $channel
        set channel [open $path w]
        puts -nonewline $channel [join [lsearch -all -inline -not $lines *$shape*] \n]
        close $channel
        lappend edited $path
    }
}

# Check that no view names the shape any more
set left {}
foreach path [all_files $target] {
    if {[mentions $path $shape]} {
        lappend left $path
    }
}
if {[llength $left]} {
    puts stderr "platform: $shape is still named in: $left"
    exit 1
}

# Check that nothing else changed
# Every difference must be a removed view of the shape or a list that lost its lines.
set differences ""
if {[catch {exec diff -rq $source $target} output options]} {
    lassign [dict get $options -errorcode] kind process status
    if {$kind ne "CHILDSTATUS" || $status != 1} {
        puts stderr "platform: diff failed: $output"
        exit 1
    }
    set differences [lsearch -all -inline -not [split $output \n] "child process exited abnormally"]
}
set unexpected {}
foreach line $differences {
    if {[regexp "^Only in $source\[^:\]*: $shape\\.\[a-z.\]+\$" $line]} {
        continue
    }
    if {[regexp {^Files (\S+) and (\S+) differ$} $line -> before after] && $after in $edited} {
        continue
    }
    lappend unexpected $line
}
if {[llength $unexpected]} {
    puts stderr "platform: the copy differs beyond $shape:\n[join $unexpected \n]"
    exit 1
}
puts "platform: $target holds no $shape, and nothing else changed"
