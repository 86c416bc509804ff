// AXI4-Stream source of field jobs
module stream_source (
  input  logic        clk,
  output logic [31:0] tdata,
  output logic        tvalid,
  output logic        tuser,
  output logic        tlast,
  input  logic        tready,
  output int          tag,
  output bit          faulty
);

  import bench_pkg::*;

  field_job jobs[$];
  field_job job;
  int beat;
  prng random;
  int valid_percent;
  int release_tag;
  longint beats_taken;

  initial begin
    random = new(1);
    valid_percent = 100;
    release_tag = 1 << 30;
    beat = 0;
    beats_taken = 0;
    tvalid = 0;
    tdata = 0;
    tuser = 0;
    tlast = 0;
    tag = -1;
    faulty = 0;
  end

  function void push(field_job item);
    jobs.push_back(item);
  endfunction

  function void seed(int unsigned value);
    random = new(value);
  endfunction

  function int pending();
    return jobs.size() + ((job != null) ? 1 : 0);
  endfunction

  // Drop every queued beat, as a source does when its frame store restarts
  function void flush();
    jobs.delete();
    job = null;
    beat = 0;
  endfunction

  // Present a beat on the falling edge, so the DUT samples it a half period later
  function void present();
    bit [31:0] data;
    bit user;
    bit last;
    if (job == null && jobs.size() > 0) begin
      job = jobs.pop_front();
      beat = 0;
    end
    if (job == null || (beat == 0 && job.tag > release_tag) || !random.chance(valid_percent)) begin
      tvalid = 0;
      return;
    end
    job.beat(beat, data, user, last);
    tdata = data;
    tuser = user;
    tlast = last;
    tag = job.tag;
    faulty = (job.fault != FAULT_NONE) && (beat == job.fault_beat);
    tvalid = 1;
  endfunction

  initial begin
    bit taken;
    forever begin
      @(posedge clk);
      taken = tvalid && tready;
      if (taken) begin
        beats_taken++;
        beat++;
        if (beat >= job.length) begin
          job = null;
          beat = 0;
        end
      end
      @(negedge clk);
      if (taken || !tvalid) present();
    end
  end

endmodule
