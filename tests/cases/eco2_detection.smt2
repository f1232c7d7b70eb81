; ECO-2 overflow flags of the quantizer against the level they stand for, written as in the
; patched act_quantizer, for every product of a 16-bit coefficient and a scale of at most
; 36,792, every 28-bit bias and every shift. unsat means that "above" is exactly
; level > 32,767 and "below" exactly level < -32,768.
(declare-const product (_ BitVec 32))
(declare-const bias (_ BitVec 32))
(declare-const shift (_ BitVec 4))
(assert (bvsle (bvneg (_ bv1205600256 32)) product))
(assert (bvsle product (_ bv1205563464 32)))
(assert (bvult bias #x10000000))

; rounding add and shift of the base revision
(define-fun rounded () (_ BitVec 32) (bvadd product bias))
(define-fun level () (_ BitVec 19) (bvashr ((_ extract 31 13) rounded) ((_ zero_extend 15) shift)))
(define-fun level_bit ((k (_ BitVec 19))) Bool (= ((_ extract 0 0) (bvlshr level k)) #b1))

; flags registered beside the product
(define-fun top () (_ BitVec 4) ((_ extract 31 28) product))
(define-fun surely_beyond () Bool
  (or (and (= shift #x0) (or (bvsge top #x1) (bvslt top #xE)))
      (and (= shift #x1) (or (bvsge top #x2) (bvslt top #xD)))
      (and (= shift #x2) (or (bvsge top #x4) (bvslt top #xB)))))
(define-fun carry_decides () Bool
  (or (and (= shift #x0) (or (= top #x0) (= top #xE)))
      (and (= shift #x1) (or (= top #x1) (= top #xD)))
      (and (= shift #x2) (or (= top #x3) (= top #xB)))))
(define-fun sign () Bool (= ((_ extract 31 31) product) #b1))

; flags after the level register
(define-fun carry_28 () Bool
  (or (and (= shift #x0) (level_bit (_ bv15 19)))
      (and (= shift #x1) (not (level_bit (_ bv14 19))))
      (and (= shift #x2) (not (level_bit (_ bv13 19))))))
(define-fun above () Bool (and (not sign) (or surely_beyond (and carry_decides carry_28))))
(define-fun below () Bool (and sign (or surely_beyond (and carry_decides (not carry_28)))))

(assert (or (not (= above (bvsgt level (_ bv32767 19))))
            (not (= below (bvslt level (bvneg (_ bv32768 19)))))))
(check-sat)
