# SUPPLY CONNECTIONS
# The stock flow joins supply pins only in its final report, so the scan swap and every buffer that placement
# and repair add would stay off VDD and VSS until then; the grid's rules are in the database
global_connect
