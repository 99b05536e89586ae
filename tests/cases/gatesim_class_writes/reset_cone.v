// Core reset cone in sign-off's flat form
`default_nettype wire
`timescale 1ns/1ps
module reset_cone(input wire clk, input wire rst_n, input wire scan_mode, input wire core_ready,
                  output wire ready, output wire rst_n_core);
bit so_power_on = 0; initial so_power_on = 1;
wire first_qn;
wire second_qn;
wire bypass;
wire rst;
wire ready_d;
wire ready_qn;
assign bypass = (scan_mode & ~rst_n);
assign rst_n_core = ((scan_mode & ~bypass) | (~second_qn & ~bypass));
assign rst = ((~scan_mode & second_qn) | bypass);
assign ready_d = (core_ready & ~rst);
logic first_state; always @(posedge clk or negedge rst_n or posedge so_power_on) if (~rst_n) first_state <= 1'b1; else first_state <= 1'b0; assign first_qn = ~first_state;
logic second_state; always @(posedge clk or negedge rst_n or posedge so_power_on) if (~rst_n) second_state <= 1'b0; else second_state <= first_qn; assign second_qn = ~second_state;
logic ready_state; always @(posedge clk) ready_state <= ready_d; assign ready_qn = ~ready_state;
assign ready = ~ready_qn;
endmodule
