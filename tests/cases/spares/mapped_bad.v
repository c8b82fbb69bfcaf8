// Copied from the release 1.2 spare mapping (make srcfirst-slice, build/ipp_slice_srcfirst/eco/mapped.v); one NAND2 input moved to the wrong leaf
module eco_cone(_01988_, _01989_, _02007_, _02008_, _02009_, _02010_, _02011_, _02012_,
    _02013_, _03585_, out0, out1, out2, out3);
  input _01988_;
  input _01989_;
  input _02007_;
  input _02008_;
  input _02009_;
  input _02010_;
  input _02011_;
  input _02012_;
  input _02013_;
  input _03585_;
  output out0;
  output out1;
  output out2;
  output out3;
  wire _3586_;
  wire _3587_;
  wire _3588_;
  wire _3589_;
  wire _3590_;
  wire _3591_;
  INVx1_ASAP7_75t_R _3592_ (
    .Y(_3586_),
    .A(_02012_)
  );
  AO21x1_ASAP7_75t_R _3593_ (
    .Y(_3587_),
    .A1(_02011_),
    .A2(_3586_),
    .B(_02013_)
  );
  NAND2x1_ASAP7_75t_R _3594_ (
    .Y(_3588_),
    .A(_01988_),
    .B(_01989_)
  );
  NOR2x1_ASAP7_75t_R _3595_ (
    .Y(_3589_),
    .A(_3588_),
    .B(_03585_)
  );
  AO21x1_ASAP7_75t_R _3596_ (
    .Y(_3590_),
    .A1(_3587_),
    .A2(_3589_),
    .B(_02010_)
  );
  INVx1_ASAP7_75t_R _3597_ (
    .Y(out3),
    .A(_3590_)
  );
  NAND2x1_ASAP7_75t_R _3598_ (
    .Y(_3591_),
    .A(_3589_),
    .B(_3587_)
  );
  NAND2x1_ASAP7_75t_R _3599_ (
    .Y(out0),
    .A(_02007_),
    .B(_3591_)
  );
  NAND2x1_ASAP7_75t_R _3600_ (
    .Y(out2),
    .A(_02008_),
    .B(_3591_)
  );
  NAND2x1_ASAP7_75t_R _3601_ (
    .Y(out1),
    .A(_02008_),
    .B(_3591_)
  );
endmodule
