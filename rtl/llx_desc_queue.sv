// Write queues of descriptors into two interleaved register files (entry e: file e % 2, row e / 2).
module llx_desc_queue #(
  parameter int PUSHES = 2,
  parameter int DEPTH = 8,                  // per file, a power of two
  parameter int TAG_WIDTH = 3
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic [PUSHES-1:0]                   push_valid,
  input  logic [PUSHES-1:0][7:0]              push_entry,
  input  logic [PUSHES-1:0][63:0]             push_data,
  input  logic [PUSHES-1:0][TAG_WIDTH-1:0]    push_tag,
  output logic [1:0]                          file_write,
  output logic [1:0][6:0]                     file_address,
  output logic [1:0][63:0]                    file_data,
  output logic [1:0][TAG_WIDTH-1:0]           file_tag      // tag of the entry written, with file_write
);

  localparam int INDEX = $clog2(DEPTH);

  // Each file has its own queue and takes one write a cycle. A user that needs its descriptors
  // written in order must alternate the files, as consecutive entries do.
  for (genvar f = 0; f < 2; f++) begin : g_file
    logic [DEPTH-1:0][6:0]            address;
    logic [DEPTH-1:0][63:0]           data;
    logic [DEPTH-1:0][TAG_WIDTH-1:0]  tag;
    logic [INDEX-1:0]                 read_pointer;
    logic [INDEX-1:0]                 write_pointer;
    logic [INDEX:0]                   count;
    logic [PUSHES-1:0]                push;

    for (genvar i = 0; i < PUSHES; i++) begin : g_push
      assign push[i] = push_valid[i] & (push_entry[i][0] == f[0]);
    end

    assign file_write[f] = count != '0;
    assign file_address[f] = address[read_pointer];
    assign file_data[f] = data[read_pointer];
    assign file_tag[f] = tag[read_pointer];

    always_ff @(posedge clk) begin
      logic [INDEX-1:0] slot;
      slot = write_pointer;
      for (int i = 0; i < PUSHES; i++) begin
        if (push[i]) begin
          address[slot] <= push_entry[i][7:1];
          data[slot] <= push_data[i];
          tag[slot] <= push_tag[i];
          slot = slot + INDEX'(1);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        read_pointer <= '0;
        write_pointer <= '0;
        count <= '0;
      end else begin
        logic [INDEX:0] pushes;
        pushes = '0;
        for (int i = 0; i < PUSHES; i++) begin
          pushes = pushes + (INDEX+1)'(push[i]);
        end
        write_pointer <= write_pointer + INDEX'(pushes);
        read_pointer <= read_pointer + INDEX'(file_write[f]);
        count <= count + pushes - (INDEX+1)'(file_write[f]);
      end
    end
  end

endmodule
