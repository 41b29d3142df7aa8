=========================================
place-4: supply pins of placement buffers
=========================================

The CI check of the placed database found 8,346 supply pins unconnected:
the buffers added by ``repair_design`` and timing-driven placement had no
VDD or VSS connection, which the sign-off grid check would fail.

The placement scripts now run ``global_connect`` after global and after
detailed placement. The check then passed with every supply pin on its
net, and WNS stood at +11.5 ps.
