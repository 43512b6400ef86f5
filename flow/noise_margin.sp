DC noise margins of the kit's INVx1 in the three threshold flavours
* make writes corner.sp and the ngspice copies of the cells into the run folder.
.include corner.sp
.include INVx1_ASAP7_75t_R.sp
.include INVx1_ASAP7_75t_L.sp
.include INVx1_ASAP7_75t_SL.sp

vdd vdd 0 {supply}
vin in 0 0
xr 0 vdd in out_r INVx1_ASAP7_75t_R
xl 0 vdd in out_l INVx1_ASAP7_75t_L
xsl 0 vdd in out_sl INVx1_ASAP7_75t_SL

.control
dc vin 0 $&supply 0.0002
echo supply $&supply temperature $&temperature

* UNITY-GAIN POINTS
foreach flavour r l sl
  let gain = deriv(v(out_$flavour))
  meas dc vil when gain=-1 cross=1
  meas dc vih when gain=-1 cross=last
  meas dc voh find v(out_$flavour) at=vil
  meas dc vol find v(out_$flavour) at=vih
  echo margin $flavour $&vil $&vih $&vol $&voh
end
.endc
.end
