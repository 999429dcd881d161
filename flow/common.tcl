# Set-up shared by every layout stage

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

source flow/scan.tcl
source flow/checks.tcl
source flow/pins.tcl
source flow/$level/settings.tcl

proc read_libraries {corner} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
  }
}

proc read_physical {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}

# Tool-specific settings, if the make include names a file of them
proc source_hook {stage} {
  set hook [expr {[info exists ::env(PNR_HOOKS)] ? $::env(PNR_HOOKS) : ""}]
  if {$hook ne ""} {
    source $hook
    if {[llength [info procs hook_$stage]]} {
      hook_$stage
    }
  }
}

proc write_report {file script} {
  sta::redirect_file_begin $file
  set status [catch {uplevel 1 $script} message]
  sta::redirect_file_end
  if {$status} {
    error $message
  }
}
