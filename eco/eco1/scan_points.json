{
  "u_band_limit/out_invert$_DFFE_PP_": "u_band_limit/token_delay\\[0\\]$_SDFF_PP0_",
  "u_encode/difference_site$_DFF_P_": "u_encode/phase_17\\[4\\]$_DFF_P_",
  "u_encode/invert$_DFFE_PP_": "u_encode/phase\\[9\\]\\[2\\]$_DFF_P_",
  "u_encode/invert_input$_DFFE_PP_": "u_encode/offset_input\\[2\\]$_DFFE_PP_",
  "u_fft_col_fwd/out_invert$_DFFE_PP_": "u_fft_col_fwd/g_forward.u_twiddle_coarse/u_re_held\\[13\\]$_DFF_P_",
  "u_fft_col_inv/out_invert$_DFFE_PP_": "u_fft_col_inv/g_inverse.u_span_4/delay_re\\[3\\]\\[6\\]$_DFF_P_",
  "u_fft_row_fwd/out_invert$_DFFE_PP_": "u_fft_row_fwd/g_forward.u_span_16/delay_im\\[13\\]\\[2\\]$_DFF_P_",
  "u_fft_row_inv/out_invert$_DFFE_PP_": "u_fft_row_inv/busy\\[2\\]$_SDFFE_PP0P_",
  "u_ingress/invert$_SDFFE_PP0P_": "u_ingress/position\\[9\\]$_SDFFE_PP0P_",
  "u_ingress/out_invert$_DFFE_PP_": "u_ingress/position\\[0\\]$_SDFFE_PP0P_",
  "u_transpose_1/out_invert$_DFFE_PP_": "u_transpose_1/select_first$_SDFF_PP0_",
  "u_transpose_2/out_invert$_DFFE_PP_": "u_transpose_2/output_token$_SDFF_PP0_"
}
