# Sheet resistance of each metal (ohm a square) and of each cut (ohm)

# These are the values that the sign-off drop analysis states in its log.
# The platform gives M8 and M9 none, and the flow's own values differ.
set tech [ord::get_db_tech]
foreach {layer ohms} {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
} {
  [$tech findLayer $layer] setResistance $ohms
}
