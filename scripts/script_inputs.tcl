# Inputs of the project's own layout scripts
# A script sets script_tag, the word its messages begin with, before it sources this file. A
# missing input stops the script with exit 2, so that a check that cannot run never passes.

proc stop {text} {
    puts "$::script_tag: cannot run, $text"
    exit 2
}

# The file that an environment variable names, which must exist
proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
    set path [file normalize $::env($name)]
    if {![file isfile $path]} {
        stop "$name names no file ($path)"
    }
    return $path
}
