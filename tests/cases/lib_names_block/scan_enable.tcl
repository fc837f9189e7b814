# Scan enable net
set net [$block findNet scan_en]
