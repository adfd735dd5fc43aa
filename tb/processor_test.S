# ============================================================================
# processor_test.S  Self-check program for the loop processor
# ============================================================================

# Results go to data memory from 0x1000_0000, trap causes from 0x1000_0100,
# and 0x600D goes to SCRATCH at the end. The trap handler sits at mtvec
# (0x10) and steps mepc over the trapping instruction. The mcycle and
# minstret carry cases check themselves, and a miss writes 0x0BAD to SCRATCH
# and stops.
  .text
  .globl _start
_start:
  j     main
  nop
  nop
  nop
trap:
  csrr  t5, mcause
  sw    t5, 0(s1)
  csrr  t5, mstatus
  andi  t5, t5, 0x88
  sw    t5, 64(s1)
  addi  s1, s1, 4
  csrr  t6, mepc
  addi  t6, t6, 4
  csrw  mepc, t6
  mret
main:
  lui   s0, 0x10000
  addi  s1, s0, 0x100
  li    a0, 0x12345678
  li    a1, 0xFEDCBA98
  li    a2, -7
  li    a3, 3
  li    a4, 0x80000000
  li    a5, -1
  add   t0, a0, a1
  sw    t0, 0(s0)
  sub   t0, a0, a1
  sw    t0, 4(s0)
  xor   t0, a0, a1
  sw    t0, 8(s0)
  or    t0, a0, a2
  sw    t0, 12(s0)
  and   t0, a0, a1
  sw    t0, 16(s0)
  sll   t0, a0, a3
  sw    t0, 20(s0)
  srl   t0, a1, a3
  sw    t0, 24(s0)
  sra   t0, a1, a3
  sw    t0, 28(s0)
  slt   t0, a2, a3
  sw    t0, 32(s0)
  sltu  t0, a2, a3
  sw    t0, 36(s0)
  slti  t0, a2, -8
  sw    t0, 40(s0)
  sltiu t0, a3, -1
  sw    t0, 44(s0)
  xori  t0, a0, -1
  sw    t0, 48(s0)
  srai  t0, a4, 31
  sw    t0, 52(s0)
  srli  t0, a4, 31
  sw    t0, 56(s0)
  auipc t0, 0x1
  sw    t0, 60(s0)
  mul   t0, a0, a1
  sw    t0, 64(s0)
  mulh  t0, a0, a1
  sw    t0, 68(s0)
  mulhsu t0, a1, a0
  sw    t0, 72(s0)
  mulhu t0, a0, a1
  sw    t0, 76(s0)
  mul   t1, t0, a3
  add   t1, t1, a2
  sw    t1, 80(s0)
  div   t0, a2, a3
  sw    t0, 84(s0)
  rem   t0, a2, a3
  sw    t0, 88(s0)
  divu  t0, a1, a3
  sw    t0, 92(s0)
  remu  t0, a1, a3
  sw    t0, 96(s0)
  div   t0, a0, zero
  sw    t0, 100(s0)
  rem   t0, a0, zero
  sw    t0, 104(s0)
  divu  t0, a0, zero
  sw    t0, 108(s0)
  div   t0, a4, a5
  sw    t0, 112(s0)
  rem   t0, a4, a5
  sw    t0, 116(s0)
  sw    a1, 120(s0)
  sb    a0, 121(s0)
  sh    a0, 126(s0)
  lw    t0, 120(s0)
  addi  t0, t0, 1
  sw    t0, 128(s0)
  lb    t0, 123(s0)
  sw    t0, 132(s0)
  lbu   t0, 123(s0)
  sw    t0, 136(s0)
  lh    t0, 122(s0)
  sw    t0, 140(s0)
  lhu   t0, 122(s0)
  sw    t0, 144(s0)
  li    t1, 0
  beq   a0, a0, 1f
  addi  t1, t1, 1
1:
  bne   a0, a0, 2f
  addi  t1, t1, 2
2:
  blt   a2, a3, 3f
  addi  t1, t1, 4
3:
  bge   a2, a3, 4f
  addi  t1, t1, 8
4:
  bltu  a2, a3, 5f
  addi  t1, t1, 16
5:
  bgeu  a2, a3, 6f
  addi  t1, t1, 32
6:
  sw    t1, 148(s0)
  jal   t2, 7f
7:
  sw    t2, 152(s0)
  la    t3, 8f
  jalr  t4, 0(t3)
  addi  t1, t1, 64
8:
  sub   t4, t4, t2
  sw    t4, 156(s0)
  li    t0, 0x5A5A
  csrw  mscratch, t0
  csrr  t1, mscratch
  sw    t1, 160(s0)
  csrr  t0, mcycle
  csrr  t1, mcycle
  sub   t1, t1, t0
  sw    t1, 164(s0)
  csrsi mstatus, 8
  ecall
  ebreak
  .word 0xFFFFFFFF
  addi  t0, s1, -12
  sub   t0, t0, s0
  sw    t0, 168(s0)
  # MIE and MPIE across a trap taken with MIE set and one with MIE clear
  csrr  t0, mstatus
  andi  t0, t0, 0x88
  sw    t0, 212(s0)
  csrci mstatus, 8
  ecall
  csrr  t0, mstatus
  andi  t0, t0, 0x88
  sw    t0, 216(s0)

  # System-region halfword and byte loads, Booth digit patterns
  lui   t0, 0x40000
  li    t1, 0x8001F0E1
  sw    t1, 60(t0)
  lh    t2, 60(t0)
  sw    t2, 172(s0)
  lh    t2, 62(t0)
  sw    t2, 176(s0)
  lb    t2, 63(t0)
  sw    t2, 180(s0)
  lhu   t2, 60(t0)
  sw    t2, 184(s0)
  li    a6, 0x92492492
  li    a7, 0xAAAAAAAB
  mul   t2, a6, a7
  sw    t2, 188(s0)
  mulh  t2, a6, a7
  sw    t2, 192(s0)
  mulhu t2, a6, a7
  sw    t2, 196(s0)
  mulhsu t2, a6, a7
  sw    t2, 200(s0)
  li    a6, 0x7FFFFFFF
  li    a7, 0x80000001
  mulh  t2, a6, a7
  sw    t2, 204(s0)
  li    a6, 0x92492492
  li    a7, 0xAAAAAAAB
  mul   t2, a7, a6
  sw    t2, 208(s0)

  # mcycle carry into mcycleh, in one byte segment and across all of them
  addi  s2, s0, 224
  li    a0, 0x34FF00FF
  li    a1, 0x34FF0100
  jal   ra, cycle_carry
  li    a0, -1
  li    a1, 0
  jal   ra, cycle_carry

  # minstret across four instructions, then its carry into minstreth
  csrr  t0, minstret
  nop
  lw    t1, 0(s0)
  add   t1, t1, t1
  nop
  csrr  t2, minstret
  sub   t2, t2, t0
  sw    t2, 220(s0)
  addi  s2, s0, 240
  li    a0, 0x34FF00FF
  li    a1, 0x34FF0100
  jal   ra, instret_carry
  li    a0, -1
  li    a1, 0
  jal   ra, instret_carry

  # Every Booth digit in every row
  # A nibble repeated over the multiplier gives each even row one digit and
  # each odd row another, so the sixteen nibbles reach all eight digits in
  # all rows. Results go from 0x1000_0200, eight words a nibble.
  li    s3, 0x11111111
  li    s4, 0xC6A4A793
  li    s5, 0x11111110
  addi  s6, s0, 0x200
  li    s7, 0
booth_digits:
  mul   t2, s4, s7
  sw    t2, 0(s6)
  mulh  t2, s4, s7
  sw    t2, 4(s6)
  mulhsu t2, s4, s7
  sw    t2, 8(s6)
  mulhu t2, s4, s7
  sw    t2, 12(s6)
  mul   t2, s7, s4
  sw    t2, 16(s6)
  mulh  t2, s7, s4
  sw    t2, 20(s6)
  mulhsu t2, s7, s4
  sw    t2, 24(s6)
  mulhu t2, s7, s4
  sw    t2, 28(s6)
  addi  s6, s6, 32
  add   s7, s7, s3
  bne   s7, s5, booth_digits

  # Operands whose bits 19:18 order one way and bits 17:16 the other, so
  # that the comparison must take the upper pair of the 4-bit group
  lui   t1, 0xc0
  lui   t2, 0x30
  sltu  t0, t1, t2
  sw    t0, 336(s0)
  slt   t0, t2, t1
  sw    t0, 340(s0)

  lui   t0, 0x40000
  li    t1, 0x600D
  sw    t1, 60(t0)
9:
  j     9b

# Load mcycleh with a0 and mcycle with 64 cycles before a wrap, then expect
# mcycleh to read a1 and mcycle to be small after a loop of at least 80
# cycles. The words read are kept from s2 on.
cycle_carry:
  csrw  mcycleh, a0
  li    t0, -64
  csrw  mcycle, t0
  li    t0, 40
1:
  addi  t0, t0, -1
  bnez  t0, 1b
2:
  csrr  t1, mcycleh
  csrr  t2, mcycle
  csrr  t3, mcycleh
  bne   t1, t3, 2b
  sw    t1, 0(s2)
  sw    t2, 4(s2)
  addi  s2, s2, 8
  bne   t1, a1, carry_missed
  li    t0, 512
  bgeu  t2, t0, carry_missed
  ret
carry_missed:
  lui   t0, 0x40000
  li    t1, 0x0BAD
  sw    t1, 60(t0)
3:
  j     3b

# The same for minstret and minstreth. A high half that moves between two
# reads on every try is recorded as read, so the check fails instead of
# hanging.
instret_carry:
  csrw  minstreth, a0
  li    t0, -64
  csrw  minstret, t0
  li    t0, 40
1:
  addi  t0, t0, -1
  bnez  t0, 1b
  li    t4, 4
2:
  csrr  t1, minstreth
  csrr  t2, minstret
  csrr  t3, minstreth
  beq   t1, t3, 3f
  addi  t4, t4, -1
  bnez  t4, 2b
3:
  sw    t1, 0(s2)
  sw    t2, 4(s2)
  addi  s2, s2, 8
  bne   t1, a1, carry_missed
  li    t0, 512
  bgeu  t2, t0, carry_missed
  ret
