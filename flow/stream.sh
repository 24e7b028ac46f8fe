#!/bin/sh
# GDS with seal ring and fill
set -e
lefs="$KIT/lef/sg13g2_tech.lef $KIT/lef/sg13g2_stdcell.lef"
for name in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist sg13g2_io bondpad_70x70; do
    lefs="$lefs $KIT/lef/$name.lef"
done
gds=""
for name in sg13g2_stdcell RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist sg13g2_io bondpad_70x70; do
    gds="$gds $KIT/gds/$name.gds"
done

# Write the layer setup with LEF paths from the DEF's folder
# KLayout reads the LEFs relative to the DEF, and a wrong path loses the vias
# with only a warning.
echo "stream: layer setup"
python3 $FLOW_HOME/util/generate_klayout_tech.py --template $KIT/sg13g2.lyt \
    --output $FLOW_DIR/final.lyt --lef-files $lefs --reference-dir $FLOW_DIR --map-files $KIT/sg13g2.map

# Stream the DEF with the cells' layouts
# The SRAMs carry empty placeholder cells of their bit array.
echo "stream: DEF to GDS"
GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
    $KLAYOUT_RUN -rd design_name=bushlark -rd in_def=$FLOW_DIR/final.def -rd in_files="$gds" \
    -rd seal_file="" -rd out_file=$FLOW_DIR/streamed.gds -rd tech_file=$FLOW_DIR/final.lyt \
    -rd layer_map=$KIT/sg13g2.map -r $FLOW_HOME/util/def2stream.py

# Add the seal ring around the die
die=$(awk '/^DIEAREA/ {print ($7 - $3) / 1000; exit}' $FLOW_DIR/final.def)
echo "stream: seal ring for a ${die} um die"
$KLAYOUT_RUN -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
    -rd width=$die -rd height=$die -rd input=$FLOW_DIR/streamed.gds -rd output=$FLOW_DIR/sealed.gds

# Fill the metals inside the seal ring
# The project's metal fill goes first on Metal2 to Metal5, with squares in
# open areas and bars between the wires of sparse windows, and the kit's fill
# then takes what is left, Metal1, the pad ring and the top metals. The kit's
# own Activ and GatPoly step did not finish within 27 minutes on this die, so
# it is left out here.
echo "stream: metal fill"
$KLAYOUT_RUN -r flow/metal_fill.py -rd input=$FLOW_DIR/sealed.gds -rd output=$FLOW_DIR/own_metal_filled.gds
$KLAYOUT_RUN -r $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py \
    -rd no_activ -rd output_file=$FLOW_DIR/metal_filled.gds $FLOW_DIR/own_metal_filled.gds

# Fill Activ and GatPoly in the top cell
echo "stream: Activ and GatPoly fill"
$KLAYOUT_RUN -r flow/fill_density.py -rd input=$FLOW_DIR/metal_filled.gds -rd output=$FLOW_DIR/final.gds
echo "stream: wrote $FLOW_DIR/final.gds"
