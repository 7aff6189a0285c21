/^    clock_gate u_control_gate (/i\
    logic control_load_late;\
\
    always_ff @(posedge clk) begin\
        control_load_late <= control_load;\
    end\

s/^\(        \.enable *\)(control_load),$/\1(control_load_late),/
