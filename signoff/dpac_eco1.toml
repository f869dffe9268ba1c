# Sign-off configuration of the level dpac-eco1: ECO 1 (checkerboard select) on
# the full-size layout. The design is the patched copy from make eco1-copy. The
# synthesized netlist of the patched RTL and the ECO's database and GDS are made
# by the ECO stage.
include = "signoff/dpac-eco1.limits.toml"
name = "dpac-eco1"
design = "build/eco1/src/design.json"
patience = 4

[files]
synth = "build/eco1-flow/results/asap7/dpac/base/1_2_yosys.v"
odb = "build/eco1-layout/results/asap7/dpac/base/6_final.odb"
gds = "build/eco1-layout/results/asap7/dpac/base/6_final.gds"

[frozen]
start = "build/flow/results/asap7/dpac/base/6_final.odb"
keep = ["ports", "netlist", "pins", "placement"]
reason = "ECO 1 adds the patch's registers and gates and the hold buffers at its own endpoints, removes only the four cells of the encode unit's old site select that the patch sweeps, and rewires only the old select's loads and the register after each scan insertion point; every start cell keeps its place and the west, east and south pins keep their shapes"
# Names as eco/eco1/targets.tcl lists them (make eco1-targets)
except = [
  # New registers of the patch: the invert register, its copy in each unit's
  # tile context and the encode unit's registered site
  'u_band_limit/out_invert$_DFFE_PP_',
  'u_encode/difference_site$_DFF_P_',
  'u_encode/invert$_DFFE_PP_',
  'u_encode/invert_input$_DFFE_PP_',
  'u_fft_col_fwd/out_invert$_DFFE_PP_',
  'u_fft_col_inv/out_invert$_DFFE_PP_',
  'u_fft_row_fwd/out_invert$_DFFE_PP_',
  'u_fft_row_inv/out_invert$_DFFE_PP_',
  'u_ingress/invert$_SDFFE_PP0P_',
  'u_ingress/out_invert$_DFFE_PP_',
  'u_transpose_1/out_invert$_DFFE_PP_',
  'u_transpose_2/out_invert$_DFFE_PP_',
  # New gates of the patch: the tag-5 capture, the carry of the bit from unit to
  # unit, the site select, and an inverter for each new register's true output,
  # since the scan flop has only QN
  'u_band_limit/eco1_cell_3',
  'u_band_limit/eco1_cell_4',
  'u_band_limit/eco1_cell_5',
  'u_encode/eco1_cell_1',
  'u_encode/eco1_cell_10',
  'u_encode/eco1_cell_12',
  'u_encode/eco1_cell_13',
  'u_encode/eco1_cell_15',
  'u_encode/eco1_cell_17',
  'u_encode/eco1_cell_18',
  'u_encode/eco1_cell_21',
  'u_encode/eco1_cell_6',
  'u_encode/eco1_cell_8',
  'u_fft_col_fwd/eco1_cell_2',
  'u_fft_col_fwd/eco1_cell_23',
  'u_fft_col_fwd/eco1_cell_24',
  'u_fft_col_inv/eco1_cell_25',
  'u_fft_col_inv/eco1_cell_26',
  'u_fft_col_inv/eco1_cell_27',
  'u_fft_row_fwd/eco1_cell_29',
  'u_fft_row_fwd/eco1_cell_30',
  'u_fft_row_fwd/eco1_cell_31',
  'u_fft_row_inv/eco1_cell_20',
  'u_fft_row_inv/eco1_cell_33',
  'u_fft_row_inv/eco1_cell_34',
  'u_ingress/eco1_cell_28',
  'u_ingress/eco1_cell_35',
  'u_ingress/eco1_cell_36',
  'u_ingress/eco1_cell_38',
  'u_ingress/eco1_cell_39',
  'u_ingress/eco1_cell_41',
  'u_transpose_1/eco1_cell_22',
  'u_transpose_1/eco1_cell_42',
  'u_transpose_1/eco1_cell_43',
  'u_transpose_2/eco1_cell_32',
  'u_transpose_2/eco1_cell_44',
  'u_transpose_2/eco1_cell_45',
  # Hold buffers at the ECO's own endpoints (new registers' inputs and the scan
  # inputs after each insertion point)
  'eco1_hold9451',
  'eco1_hold9452',
  'eco1_hold9453',
  'eco1_hold9454',
  'eco1_hold9455',
  'eco1_hold9456',
  'eco1_hold9457',
  'eco1_hold9458',
  'eco1_hold9459',
  'eco1_hold9460',
  'eco1_hold9461',
  'eco1_hold9462',
  'eco1_hold9463',
  # Swept: the old site select, whose loads moved to the new site register
  'u_encode/_06789_',
  'u_encode/_06790_',
  'u_encode/_06805_',
  'u_encode/_06826_',
  # Start cells with a changed pin: the old select's 23 loads moved to the new
  # logic, and the register after each scan insertion point, whose SI now
  # follows the new register
  'u_band_limit/use_mask$_SDFF_PP0_',
  'u_encode/_06792_',
  'u_encode/_06794_',
  'u_encode/_06796_',
  'u_encode/_06799_',
  'u_encode/_06801_',
  'u_encode/_06806_',
  'u_encode/_06810_',
  'u_encode/_06821_',
  'u_encode/_06823_',
  'u_encode/_06824_',
  'u_encode/_06830_',
  'u_encode/_06832_',
  'u_encode/_06835_',
  'u_encode/_06841_',
  'u_encode/_06847_',
  'u_encode/_06855_',
  'u_encode/_06858_',
  'u_encode/_06862_',
  'u_encode/_06864_',
  'u_encode/_06872_',
  'u_encode/_06877_',
  'u_encode/_06884_',
  'u_encode/_06902_',
  'u_encode/offset\[7\]$_DFFE_PP_',
  'u_encode/phase_17\[15\]$_DFF_P_',
  'u_encode/phase_18\[2\]$_DFF_P_',
  'u_fft_col_fwd/g_forward.u_twiddle_coarse/u_re_held\[8\]$_DFF_P_',
  'u_fft_col_inv/g_inverse.u_span_4/delay_re\[3\]\[5\]$_DFF_P_',
  'u_fft_col_inv/g_inverse.u_span_8/out_im\[6\]$_DFF_P_',
  'u_fft_row_fwd/busy\[6\]$_SDFFE_PP0P_',
  'u_fft_row_inv/busy\[1\]$_SDFFE_PP0P_',
  'u_ingress/mask_color\[0\]$_DFFE_PP_',
  'u_ingress/out_re\[6\]$_SDFF_PN0_',
  'u_transpose_1/write_enable\[3\]$_SDFF_PP0_'
]

[[mode]]
name = "func"
sdc = ["constraints/dpac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpac_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco1/src/tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco1/src/tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
