# After placement repair

# Repair setup on the placed wires before detailed placement legalizes the new cells
estimate_parasitics -placement
repair_timing_helper -setup
