# MESSAGES OF THE PLACE-AND-ROUTE TOOL
# The layout scripts judge a few of laypnr's own messages through these
# procedures, so that another tool set replaces this file, not the flow.

# The note that a mode with several scenes gives commands its first scene
# (STA-1556) is printed while each mode's SDC is read, and is harmless.
proc sdc_warning_is_benign {line} {
  return [regexp {STA-1556} $line]
}

# The global router counts overflow against the adjusted capacity, and says
# so (GRT-9010) when every edge over it still has free tracks.
proc overflow_within_free_tracks {route_log} {
  return [regexp {exceed the adjusted capacity by \d+ tracks; all have free tracks} $route_log]
}
