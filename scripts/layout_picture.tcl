# Writes the layout picture of a database, as the flow's stages do
# (save_picture in flow/common/platform.tcl):
#   ROOT=$PWD DB=build/tile/6_final.odb PNG=runs/tile_rebuild7.png \
#     QT_QPA_PLATFORM=offscreen openroad -exit -no_splash scripts/layout_picture.tcl
source $::env(ROOT)/flow/common/platform.tcl
read_db $::env(DB)
save_picture $::env(PNG)
