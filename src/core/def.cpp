#include <set>
#include <unordered_map>

#include "core/lexer.h"

namespace lihir {

namespace {

const std::set<std::string> sectionNames = {
    "VIAS",      "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS", "PINS",   "PINPROPERTIES",
    "BLOCKAGES", "SLOTS",           "FILLS",   "SPECIALNETS",        "NETS",       "SCANCHAINS", "GROUPS",
    "STYLES"};

const std::set<std::string> simpleStatements = {"VERSION",  "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS",
                                                "DESIGN",   "TECHNOLOGY",         "UNITS",       "HISTORY",
                                                "DIEAREA",  "ROW",                "TRACKS",      "GCELLGRID"};

bool isOrientName(std::string_view text) {
  return text == "N" || text == "S" || text == "E" || text == "W" || text == "FN" || text == "FS" || text == "FE" ||
         text == "FW";
}

NetUse parseNetUse(std::string_view text) {
  if (text == "SIGNAL") return NetUse::Signal;
  if (text == "CLOCK") return NetUse::Clock;
  if (text == "POWER") return NetUse::Power;
  if (text == "GROUND") return NetUse::Ground;
  if (text == "ANALOG") return NetUse::Analog;
  if (text == "RESET") return NetUse::Reset;
  if (text == "SCAN") return NetUse::Scan;
  if (text == "TIEOFF") return NetUse::Tieoff;
  return NetUse::Other;
}

struct RuleLayer {
  Coord width = 0;
  Coord wireExtension = 0;
};

class DefReader {
 public:
  DefReader(Lexer& lexer, Technology& tech, Design& design) : lex_(lexer), tech_(tech), design_(design) {}

  // One NETS statement alone, without connections
  Net readLoneNet() {
    Token dash = lex_.take("-");
    if (dash.text != "-") lex_.fail(dash, "expected '-'");
    collect(tokens_);
    readNet(tokens_, dash, 0, false);
    Token extra;
    if (lex_.next(extra)) lex_.fail(extra, "text after the net's ';'");
    return design_.nets.back();
  }

  void read() {
    Token token;
    while (lex_.next(token)) {
      std::string keyword(token.text);
      if (keyword == "END") {
        Token what = lex_.take("DESIGN");
        if (what.text != "DESIGN") lex_.fail(what, "unexpected END " + std::string(what.text));
        closeLine(what);
        ended_ = true;
        break;
      }
      if (keyword == "PROPERTYDEFINITIONS") {
        closeLine(token);
        readPlainSection("PROPERTYDEFINITIONS");
      } else if (keyword == "BEGINEXT") {
        Token end;
        do {
          end = lex_.take("ENDEXT");
        } while (end.text != "ENDEXT");
        closeLine(end);
      } else if (sectionNames.count(keyword)) {
        readSection(keyword);
      } else if (simpleStatements.count(keyword)) {
        readSimple(keyword, token);
      } else {
        lex_.fail(token, "unknown DEF statement '" + keyword + "'");
      }
    }
    if (!ended_) lex_.fail("missing END DESIGN");

    // Anything after END DESIGN stays with the last statement
    std::string_view buffer = lex_.buffer();
    if (statementStart_ < buffer.size()) design_.statements.back().text.append(buffer.substr(statementStart_));

    finish();
  }

 private:
  // STATEMENT BOUNDARIES

  // Closes the current statement after a token: through the rest of its line when that holds only blanks
  void closeAfter(const Token& last, const std::string& section) {
    std::string_view buffer = lex_.buffer();
    size_t end = last.offset + last.text.size();
    size_t scan = end;
    while (scan < buffer.size() && (buffer[scan] == ' ' || buffer[scan] == '\t' || buffer[scan] == '\r')) ++scan;
    if (scan < buffer.size() && buffer[scan] == '\n') end = scan + 1;
    else if (scan >= buffer.size()) end = scan;
    design_.statements.push_back({section, std::string(buffer.substr(statementStart_, end - statementStart_))});
    statementStart_ = end;
  }

  void closeLine(const Token& last) { closeAfter(last, currentSection_); }

  Token takeSemicolonAfter(const char* what) {
    Token token = lex_.take(what);
    if (token.text != ";") lex_.fail(token, std::string("expected ; after ") + what);
    return token;
  }

  // Tokens up to the ';' of a statement, the ';' last
  void collect(std::vector<Token>& tokens) {
    tokens.clear();
    Token token;
    while (true) {
      token = lex_.take(";");
      tokens.push_back(token);
      if (token.text == ";") return;
    }
  }

  Coord integerOf(const Token& token, const char* what) const { return Coord(lex_.toInteger(token, what)); }

  int layerOf(const Token& token) const {
    auto found = tech_.layerByName.find(std::string(token.text));
    if (found == tech_.layerByName.end()) lex_.fail(token, "unknown layer '" + std::string(token.text) + "'");
    return found->second;
  }

  int viaOf(const Token& token) const {
    auto found = tech_.viaByName.find(std::string(token.text));
    if (found == tech_.viaByName.end()) lex_.fail(token, "unknown via '" + std::string(token.text) + "'");
    return found->second;
  }

  // SIMPLE STATEMENTS

  void readSimple(const std::string& keyword, const Token& first) {
    std::vector<Token> tokens;
    collect(tokens);
    const Token& semicolon = tokens.back();
    size_t count = tokens.size() - 1;

    if (keyword == "DESIGN") {
      if (count != 1) lex_.fail(first, "DESIGN takes one name");
      design_.name = std::string(tokens[0].text);
    } else if (keyword == "UNITS") {
      if (count != 3 || tokens[0].text != "DISTANCE" || tokens[1].text != "MICRONS")
        lex_.fail(first, "expected UNITS DISTANCE MICRONS <value>");
      Coord units = integerOf(tokens[2], "units");
      if (units != tech_.dbuPerMicron)
        lex_.fail(first, "DEF units " + std::to_string(units) + " differ from the LEF's " +
                             std::to_string(tech_.dbuPerMicron));
      design_.dbuPerMicron = units;
    } else if (keyword == "DIEAREA") {
      std::vector<Point> points = readPoints(tokens, 0, count);
      if (points.size() < 2) lex_.fail(first, "DIEAREA needs two points or a polygon");
      Rect box{points[0].x, points[0].y, points[0].x, points[0].y};
      for (const Point& point : points) {
        box.xlo = std::min(box.xlo, point.x);
        box.ylo = std::min(box.ylo, point.y);
        box.xhi = std::max(box.xhi, point.x);
        box.yhi = std::max(box.yhi, point.y);
      }
      design_.dieArea = box;
    } else if (keyword == "ROW") {
      if (count < 5) lex_.fail(first, "ROW needs a name, site, origin and orientation");
      Row row;
      row.name = std::string(tokens[0].text);
      row.site = std::string(tokens[1].text);
      row.origin = {integerOf(tokens[2], "x"), integerOf(tokens[3], "y")};
      row.orient = parseOrientAt(tokens[4]);
      size_t i = 5;
      if (i < count && tokens[i].text == "DO") {
        if (i + 3 >= count || tokens[i + 2].text != "BY") lex_.fail(first, "expected DO n BY m in ROW");
        row.countX = int(integerOf(tokens[i + 1], "count"));
        row.countY = int(integerOf(tokens[i + 3], "count"));
        i += 4;
        if (i < count && tokens[i].text == "STEP") {
          if (i + 2 >= count) lex_.fail(first, "incomplete STEP in ROW");
          row.stepX = integerOf(tokens[i + 1], "step");
          row.stepY = integerOf(tokens[i + 2], "step");
        }
      }
      design_.rows.push_back(row);
    }
    closeAfter(semicolon, "");
  }

  Orient parseOrientAt(const Token& token) const {
    try {
      return parseOrient(std::string(token.text));
    } catch (const InputError& error) {
      lex_.fail(token, error.what());
    }
  }

  // Points written ( x y ) from tokens[begin, end); '*' repeats the previous value
  std::vector<Point> readPoints(const std::vector<Token>& tokens, size_t begin, size_t end) const {
    std::vector<Point> points;
    size_t i = begin;
    while (i < end) {
      if (tokens[i].text != "(") lex_.fail(tokens[i], "expected (");
      if (i + 3 >= end + 1 || tokens[i + 3].text != ")") lex_.fail(tokens[i], "expected ( x y )");
      Point point;
      Point previous = points.empty() ? Point{} : points.back();
      point.x = tokens[i + 1].text == "*" ? previous.x : integerOf(tokens[i + 1], "x");
      point.y = tokens[i + 2].text == "*" ? previous.y : integerOf(tokens[i + 2], "y");
      points.push_back(point);
      i += 4;
    }
    return points;
  }

  // SECTIONS

  void readSection(const std::string& name) {
    currentSection_ = name;
    Token token = lex_.take("section count");
    if (token.text != ";") {
      lex_.toInteger(token, "section count");
      token = takeSemicolonAfter("section count");
    }
    closeLine(token);

    while (true) {
      Token item = lex_.take("section item");
      if (item.text == "END") {
        Token what = lex_.take(name.c_str());
        if (what.text != name) lex_.fail(what, "expected END " + name);
        closeLine(what);
        break;
      }
      if (item.text != "-") lex_.fail(item, "expected '-' or END " + name + ", found '" + std::string(item.text) + "'");
      collect(tokens_);
      const Token semicolon = tokens_.back();
      size_t statementIndex = design_.statements.size();
      if (name == "COMPONENTS") {
        readComponent(tokens_, item, statementIndex);
      } else if (name == "NETS" || name == "SPECIALNETS") {
        readNet(tokens_, item, statementIndex, name == "SPECIALNETS");
      } else if (name == "PINS") {
        readPin(tokens_, item);
      } else if (name == "VIAS") {
        readViaDefinition(tokens_, item);
      } else if (name == "FILLS") {
        readFill(tokens_, item);
      } else if (name == "BLOCKAGES") {
        readBlockage(tokens_, item);
      } else if (name == "NONDEFAULTRULES") {
        readNondefaultRule(tokens_, item);
      }
      closeLine(semicolon);
    }
    currentSection_.clear();
  }

  // Sections without a count whose statements end with ';' (PROPERTYDEFINITIONS)
  void readPlainSection(const std::string& name) {
    currentSection_ = name;
    while (true) {
      Token token = lex_.take(("END " + name).c_str());
      if (token.text == "END") {
        Token what = lex_.take(name.c_str());
        if (what.text != name) lex_.fail(what, "expected END " + name);
        closeLine(what);
        break;
      }
      collect(tokens_);
      closeLine(tokens_.back());
    }
    currentSection_.clear();
  }

  // Index just past the option that starts at i: up to the next '+' or the end
  static size_t skipOption(const std::vector<Token>& tokens, size_t i, size_t end) {
    ++i;
    while (i < end && tokens[i].text != "+") ++i;
    return i;
  }

  // COMPONENTS

  void readComponent(const std::vector<Token>& tokens, const Token& dash, size_t statementIndex) {
    size_t end = tokens.size() - 1;
    if (end < 2) lex_.fail(dash, "component needs a name and a master");
    Component component;
    component.name = std::string(tokens[0].text);
    auto master = tech_.macroByName.find(std::string(tokens[1].text));
    if (master == tech_.macroByName.end())
      lex_.fail(tokens[1], "unknown master '" + std::string(tokens[1].text) + "' of " + component.name);
    component.macro = master->second;
    component.status = PlacementStatus::Unplaced;
    component.statement = statementIndex;

    size_t i = 2;
    while (i < end) {
      if (tokens[i].text != "+") lex_.fail(tokens[i], "expected + in component " + component.name);
      std::string_view option = i + 1 < end ? tokens[i + 1].text : std::string_view();
      if (option == "PLACED" || option == "FIXED" || option == "COVER") {
        if (i + 6 >= end + 1 || tokens[i + 2].text != "(" || tokens[i + 5].text != ")")
          lex_.fail(tokens[i], "expected ( x y ) orient after " + std::string(option));
        component.origin = {integerOf(tokens[i + 3], "x"), integerOf(tokens[i + 4], "y")};
        component.orient = parseOrientAt(tokens[i + 6]);
        component.status = option == "PLACED"  ? PlacementStatus::Placed
                           : option == "FIXED" ? PlacementStatus::Fixed
                                               : PlacementStatus::Cover;
        i += 7;
      } else if (option == "UNPLACED") {
        component.status = PlacementStatus::Unplaced;
        i += 2;
      } else {
        i = skipOption(tokens, i + 1, end);
      }
    }
    if (componentIndex_.count(component.name)) lex_.fail(dash, "component " + component.name + " defined twice");
    componentIndex_[component.name] = int(design_.components.size());
    design_.components.push_back(std::move(component));
  }

  // NETS AND SPECIALNETS

  struct WireState {
    int layer = -1;
    Coord width = 0;
    bool haveWidth = false;
    bool havePoint = false;
    Point point;
    Coord pointExtension = 0;
    bool pointHasExtension = false;
    std::string shape;
  };

  Coord defaultWidth(int layer, const std::string& rule) const {
    if (!rule.empty()) {
      auto found = rules_.find(rule);
      if (found != rules_.end()) {
        auto layerRule = found->second.find(layer);
        if (layerRule != found->second.end()) return layerRule->second.width;
      }
    }
    return tech_.layers[size_t(layer)].width;
  }

  Coord defaultExtension(int layer, Coord width, const std::string& rule) const {
    if (!rule.empty()) {
      auto found = rules_.find(rule);
      if (found != rules_.end()) {
        auto layerRule = found->second.find(layer);
        if (layerRule != found->second.end() && layerRule->second.wireExtension > 0)
          return layerRule->second.wireExtension;
      }
    }
    return width / 2;
  }

  // Routing of one ROUTED/FIXED/COVER/NOSHIELD/SHIELD option, from the layer name to the next '+' or the end
  size_t readRouting(const std::vector<Token>& tokens, size_t i, size_t end, Net& net, const std::string& rule) {
    WireState wire;
    bool startOfPath = true;
    while (i < end && tokens[i].text != "+") {
      const Token& token = tokens[i];
      std::string_view text = token.text;
      if (startOfPath || text == "NEW") {
        if (text == "NEW") ++i;
        if (i >= end) lex_.fail(token, "routing ends after NEW");
        wire = WireState();
        wire.layer = layerOf(tokens[i]);
        ++i;
        if (net.special) {
          if (i >= end) lex_.fail(token, "special wiring needs a width");
          wire.width = integerOf(tokens[i], "width");
          wire.haveWidth = true;
          ++i;
          while (i + 1 < end && tokens[i].text == "+" &&
                 (tokens[i + 1].text == "SHAPE" || tokens[i + 1].text == "STYLE" || tokens[i + 1].text == "MASK")) {
            if (i + 2 >= end) lex_.fail(tokens[i], "incomplete special wiring option");
            if (tokens[i + 1].text == "SHAPE") wire.shape = std::string(tokens[i + 2].text);
            i += 3;
          }
        }
        startOfPath = false;
        continue;
      }
      if (text == "TAPER") {
        ++i;
      } else if (text == "TAPERRULE" || text == "STYLE" || text == "MASK") {
        i += 2;
      } else if (text == "(") {
        if (i + 3 >= end + 1) lex_.fail(token, "incomplete point");
        Point point;
        point.x = tokens[i + 1].text == "*" ? wire.point.x : integerOf(tokens[i + 1], "x");
        point.y = tokens[i + 2].text == "*" ? wire.point.y : integerOf(tokens[i + 2], "y");
        bool hasExtension = false;
        Coord extension = 0;
        size_t close = i + 3;
        if (tokens[close].text != ")") {
          extension = integerOf(tokens[close], "extension");
          hasExtension = true;
          ++close;
          if (close >= end || tokens[close].text != ")") lex_.fail(token, "expected ) after point");
        }
        if (wire.havePoint && !(point == wire.point)) addSegment(net, wire, point, hasExtension, extension, rule);
        wire.point = point;
        wire.havePoint = true;
        wire.pointHasExtension = hasExtension;
        wire.pointExtension = extension;
        i = close + 1;
      } else if (text == "VIRTUAL") {
        if (i + 4 >= end + 1 || tokens[i + 1].text != "(") lex_.fail(token, "expected VIRTUAL ( x y )");
        wire.point.x = tokens[i + 2].text == "*" ? wire.point.x : integerOf(tokens[i + 2], "x");
        wire.point.y = tokens[i + 3].text == "*" ? wire.point.y : integerOf(tokens[i + 3], "y");
        wire.pointHasExtension = false;
        i += 5;
      } else if (text == "RECT") {
        if (i + 6 >= end + 1 || tokens[i + 1].text != "(" || tokens[i + 6].text != ")")
          lex_.fail(token, "expected RECT ( dx1 dy1 dx2 dy2 )");
        if (!wire.havePoint) lex_.fail(token, "RECT before any point");
        Coord x1 = integerOf(tokens[i + 2], "dx"), y1 = integerOf(tokens[i + 3], "dy");
        Coord x2 = integerOf(tokens[i + 4], "dx"), y2 = integerOf(tokens[i + 5], "dy");
        Segment segment;
        segment.layer = wire.layer;
        segment.from = segment.to = wire.point;
        segment.width = 0;
        segment.patch = Rect{std::min(x1, x2), std::min(y1, y2), std::max(x1, x2), std::max(y1, y2)};
        net.segments.push_back(segment);
        i += 7;
      } else if (text == "SHAPE") {
        if (i + 1 >= end) lex_.fail(token, "SHAPE needs a type");
        wire.shape = std::string(tokens[i + 1].text);
        i += 2;
      } else {
        // A via at the current point
        if (!wire.havePoint) lex_.fail(token, "via '" + std::string(text) + "' before any point");
        int via = viaOf(token);
        ViaInstance instance;
        instance.via = via;
        instance.at = wire.point;
        ++i;
        if (i < end && isOrientName(tokens[i].text)) {
          instance.orient = parseOrientAt(tokens[i]);
          ++i;
        }
        int columns = 1, rows = 1;
        Coord stepX = 0, stepY = 0;
        if (i < end && tokens[i].text == "DO") {
          if (i + 6 >= end + 1 || tokens[i + 2].text != "BY" || tokens[i + 4].text != "STEP")
            lex_.fail(tokens[i], "expected DO n BY m STEP dx dy");
          columns = int(integerOf(tokens[i + 1], "count"));
          rows = int(integerOf(tokens[i + 3], "count"));
          stepX = integerOf(tokens[i + 5], "step");
          stepY = integerOf(tokens[i + 6], "step");
          i += 7;
        }
        for (int r = 0; r < rows; ++r) {
          for (int c = 0; c < columns; ++c) {
            ViaInstance placed = instance;
            placed.at = {instance.at.x + c * stepX, instance.at.y + r * stepY};
            net.vias.push_back(placed);
          }
        }
        const ViaDef& definition = tech_.vias[size_t(via)];
        int next = wire.layer == definition.topLayer ? definition.bottomLayer : definition.topLayer;
        if (next != wire.layer) {
          wire.layer = next;
          if (!net.special) wire.haveWidth = false;
        }
        wire.pointHasExtension = false;
      }
    }
    return i;
  }

  void addSegment(Net& net, WireState& wire, Point to, bool toHasExtension, Coord toExtension,
                  const std::string& rule) {
    Segment segment;
    segment.layer = wire.layer;
    segment.from = wire.point;
    segment.to = to;
    segment.width = wire.haveWidth ? wire.width : defaultWidth(wire.layer, rule);
    segment.shape = wire.shape;
    // Special wiring ends flush with its points unless an extension is given
    Coord standard = net.special ? 0 : defaultExtension(wire.layer, segment.width, rule);
    segment.extension = wire.pointHasExtension ? wire.pointExtension : standard;
    Coord endExtension = toHasExtension ? toExtension : standard;
    if (endExtension != segment.extension) segment.toExtension = endExtension;
    net.segments.push_back(segment);
  }

  void readNet(const std::vector<Token>& tokens, const Token& dash, size_t statementIndex, bool special) {
    size_t end = tokens.size() - 1;
    if (end < 1) lex_.fail(dash, "net needs a name");
    Net net;
    net.name = std::string(tokens[0].text);
    net.special = special;
    net.statement = statementIndex;

    size_t i = 1;
    while (i < end && tokens[i].text == "(") {
      if (i + 3 >= end + 1) lex_.fail(tokens[i], "incomplete connection");
      std::string_view instance = tokens[i + 1].text;
      std::string pin(tokens[i + 2].text);
      size_t close = i + 3;
      while (close < end && tokens[close].text != ")") ++close;  // + SYNTHESIZED after the pin
      if (close >= end) lex_.fail(tokens[i], "connection without )");
      if (instance == "PIN") {
        net.pins.push_back({-1, pin});
      } else if (instance == "*") {
        wildcardPins_.push_back({pin, special, special ? specialNets_.size() : design_.nets.size()});
      } else {
        auto found = componentIndex_.find(std::string(instance));
        if (found == componentIndex_.end())
          lex_.fail(tokens[i + 1], "net " + net.name + " connects unknown component '" + std::string(instance) + "'");
        net.pins.push_back({found->second, pin});
      }
      i = close + 1;
    }

    std::string rule;
    while (i < end) {
      if (tokens[i].text != "+") lex_.fail(tokens[i], "expected + in net " + net.name);
      std::string_view option = i + 1 < end ? tokens[i + 1].text : std::string_view();
      if (option == "USE") {
        if (i + 2 >= end) lex_.fail(tokens[i], "USE needs a value");
        net.use = parseNetUse(tokens[i + 2].text);
        i += 3;
      } else if (option == "NONDEFAULTRULE") {
        if (i + 2 >= end) lex_.fail(tokens[i], "NONDEFAULTRULE needs a name");
        rule = std::string(tokens[i + 2].text);
        if (!rules_.count(rule)) lex_.fail(tokens[i + 2], "unknown nondefault rule '" + rule + "'");
        i += 3;
      } else if (option == "ROUTED" || option == "FIXED" || option == "COVER" || option == "NOSHIELD") {
        i = readRouting(tokens, i + 2, end, net, rule);
      } else if (option == "SHIELD") {
        i = readRouting(tokens, i + 3, end, net, rule);
      } else if (option == "RECT" && special) {
        if (i + 8 >= end + 1) lex_.fail(tokens[i], "incomplete RECT");
        int layer = layerOf(tokens[i + 2]);
        std::vector<Point> points = readPoints(tokens, i + 3, i + 11);
        Segment segment;
        segment.layer = layer;
        segment.from = segment.to = Point{0, 0};
        segment.patch = Rect{std::min(points[0].x, points[1].x), std::min(points[0].y, points[1].y),
                             std::max(points[0].x, points[1].x), std::max(points[0].y, points[1].y)};
        net.segments.push_back(segment);
        i += 11;
      } else if (option == "POLYGON" && special) {
        if (i + 2 >= end) lex_.fail(tokens[i], "incomplete POLYGON");
        int layer = layerOf(tokens[i + 2]);
        size_t stop = i + 3;
        while (stop < end && tokens[stop].text != "+") ++stop;
        for (const Rect& rect : polygonAt(tokens, i + 3, stop)) {
          Segment segment;
          segment.layer = layer;
          segment.patch = rect;
          net.segments.push_back(segment);
        }
        i = stop;
      } else if (option == "VIA" && special) {
        // + VIA name [orient] ( x y ) ...
        if (i + 2 >= end) lex_.fail(tokens[i], "incomplete VIA");
        int via = viaOf(tokens[i + 2]);
        Orient orient = Orient::N;
        size_t j = i + 3;
        if (j < end && isOrientName(tokens[j].text)) orient = parseOrientAt(tokens[j++]);
        size_t stop = j;
        while (stop < end && tokens[stop].text != "+") ++stop;
        for (const Point& point : readPoints(tokens, j, stop)) net.vias.push_back({via, point, orient});
        i = stop;
      } else if (option == "SUBNET") {
        lex_.fail(tokens[i + 1], "SUBNET routing in net " + net.name + " is not supported");
      } else {
        i = skipOption(tokens, i + 1, end);
      }
    }

    if (special) {
      specialNets_.push_back(std::move(net));
    } else {
      design_.nets.push_back(std::move(net));
    }
  }

  std::vector<Rect> polygonAt(const std::vector<Token>& tokens, size_t begin, size_t end) const {
    std::vector<Point> points = readPoints(tokens, begin, end);
    try {
      return polygonToRects(points);
    } catch (const InputError& error) {
      lex_.fail(tokens[begin], error.what());
    }
  }

  // PINS

  void finishPort(IoPin& pin, std::vector<PinShape>& local, bool placed, Point origin, Orient orient) {
    for (const PinShape& shape : local) {
      Rect rect = placed ? transform(shape.rect, 0, 0, origin, orient) : shape.rect;
      pin.shapes.push_back({shape.layer, rect});
    }
    local.clear();
  }

  void readPin(const std::vector<Token>& tokens, const Token& dash) {
    size_t end = tokens.size() - 1;
    if (end < 1) lex_.fail(dash, "pin needs a name");
    IoPin pin;
    pin.name = std::string(tokens[0].text);
    std::vector<PinShape> local;
    bool placed = false;
    Point origin;
    Orient orient = Orient::N;

    size_t i = 1;
    while (i < end) {
      if (tokens[i].text != "+") lex_.fail(tokens[i], "expected + in pin " + pin.name);
      std::string_view option = i + 1 < end ? tokens[i + 1].text : std::string_view();
      if (option == "NET") {
        if (i + 2 >= end) lex_.fail(tokens[i], "NET needs a name");
        pin.net = std::string(tokens[i + 2].text);
        i += 3;
      } else if (option == "DIRECTION") {
        if (i + 2 >= end) lex_.fail(tokens[i], "DIRECTION needs a value");
        pin.direction = std::string(tokens[i + 2].text);
        i += 3;
      } else if (option == "PORT") {
        finishPort(pin, local, placed, origin, orient);
        placed = false;
        i += 2;
      } else if (option == "LAYER") {
        if (i + 2 >= end) lex_.fail(tokens[i], "LAYER needs a name");
        int layer = layerOf(tokens[i + 2]);
        size_t j = i + 3;
        while (j < end && tokens[j].text != "(") j += 2;  // MASK, SPACING, DESIGNRULEWIDTH values
        std::vector<Point> points = readPoints(tokens, j, std::min(end, j + 8));
        if (points.size() != 2) lex_.fail(tokens[i], "pin LAYER needs two points");
        local.push_back({layer, {std::min(points[0].x, points[1].x), std::min(points[0].y, points[1].y),
                                 std::max(points[0].x, points[1].x), std::max(points[0].y, points[1].y)}});
        i = j + 8;
      } else if (option == "POLYGON") {
        if (i + 2 >= end) lex_.fail(tokens[i], "POLYGON needs a layer");
        int layer = layerOf(tokens[i + 2]);
        size_t j = i + 3;
        while (j < end && tokens[j].text != "(") j += 2;
        size_t stop = j;
        while (stop < end && tokens[stop].text != "+") ++stop;
        for (const Rect& rect : polygonAt(tokens, j, stop)) local.push_back({layer, rect});
        i = stop;
      } else if (option == "VIA") {
        if (i + 6 >= end + 1) lex_.fail(tokens[i], "incomplete pin VIA");
        int via = viaOf(tokens[i + 2]);
        size_t j = i + 3;
        while (j < end && tokens[j].text != "(") j += 2;
        std::vector<Point> points = readPoints(tokens, j, std::min(end, j + 4));
        if (points.size() != 1) lex_.fail(tokens[i], "pin VIA needs a point");
        for (const ViaShape& shape : tech_.vias[size_t(via)].shapes)
          local.push_back({shape.layer, shape.rect.shifted(points[0].x, points[0].y)});
        i = j + 4;
      } else if (option == "PLACED" || option == "FIXED" || option == "COVER") {
        if (i + 6 >= end + 1 || tokens[i + 2].text != "(" || tokens[i + 5].text != ")")
          lex_.fail(tokens[i], "expected ( x y ) orient after " + std::string(option));
        origin = {integerOf(tokens[i + 3], "x"), integerOf(tokens[i + 4], "y")};
        orient = parseOrientAt(tokens[i + 6]);
        placed = true;
        i += 7;
      } else {
        i = skipOption(tokens, i + 1, end);
      }
    }
    finishPort(pin, local, placed, origin, orient);
    design_.ioPins.push_back(std::move(pin));
  }

  // VIAS

  void readViaDefinition(const std::vector<Token>& tokens, const Token& dash) {
    size_t end = tokens.size() - 1;
    if (end < 1) lex_.fail(dash, "via needs a name");
    ViaDef via;
    via.name = std::string(tokens[0].text);
    GeneratedVia rule;
    bool generated = false;

    size_t i = 1;
    auto need = [&](size_t count) {
      if (i + count >= end + 1) lex_.fail(tokens[i], "incomplete via option in " + via.name);
    };
    while (i < end) {
      if (tokens[i].text != "+") lex_.fail(tokens[i], "expected + in via " + via.name);
      std::string_view option = i + 1 < end ? tokens[i + 1].text : std::string_view();
      if (option == "VIARULE") {
        generated = true;
        i += 3;
      } else if (option == "CUTSIZE") {
        need(3);
        rule.cutWidth = integerOf(tokens[i + 2], "cut size");
        rule.cutHeight = integerOf(tokens[i + 3], "cut size");
        i += 4;
      } else if (option == "LAYERS") {
        need(4);
        rule.bottomLayer = layerOf(tokens[i + 2]);
        rule.cutLayer = layerOf(tokens[i + 3]);
        rule.topLayer = layerOf(tokens[i + 4]);
        i += 5;
      } else if (option == "CUTSPACING") {
        need(3);
        rule.spacingX = integerOf(tokens[i + 2], "cut spacing");
        rule.spacingY = integerOf(tokens[i + 3], "cut spacing");
        i += 4;
      } else if (option == "ENCLOSURE") {
        need(5);
        rule.bottomEnclosureX = integerOf(tokens[i + 2], "enclosure");
        rule.bottomEnclosureY = integerOf(tokens[i + 3], "enclosure");
        rule.topEnclosureX = integerOf(tokens[i + 4], "enclosure");
        rule.topEnclosureY = integerOf(tokens[i + 5], "enclosure");
        i += 6;
      } else if (option == "ROWCOL") {
        need(3);
        rule.rows = int(integerOf(tokens[i + 2], "rows"));
        rule.columns = int(integerOf(tokens[i + 3], "columns"));
        i += 4;
      } else if (option == "ORIGIN") {
        need(3);
        rule.originX = integerOf(tokens[i + 2], "origin");
        rule.originY = integerOf(tokens[i + 3], "origin");
        i += 4;
      } else if (option == "OFFSET") {
        need(5);
        rule.bottomOffsetX = integerOf(tokens[i + 2], "offset");
        rule.bottomOffsetY = integerOf(tokens[i + 3], "offset");
        rule.topOffsetX = integerOf(tokens[i + 4], "offset");
        rule.topOffsetY = integerOf(tokens[i + 5], "offset");
        i += 6;
      } else if (option == "PATTERN") {
        lex_.fail(tokens[i + 1], "via " + via.name + ": cut PATTERN is not supported");
      } else if (option == "RECT") {
        need(10);
        int layer = layerOf(tokens[i + 2]);
        size_t j = i + 3;
        if (tokens[j].text == "+" && j + 2 < end && tokens[j + 1].text == "MASK") j += 3;
        std::vector<Point> points = readPoints(tokens, j, j + 8);
        via.shapes.push_back({layer, {std::min(points[0].x, points[1].x), std::min(points[0].y, points[1].y),
                                      std::max(points[0].x, points[1].x), std::max(points[0].y, points[1].y)}});
        i = j + 8;
      } else if (option == "POLYGON") {
        need(2);
        int layer = layerOf(tokens[i + 2]);
        size_t j = i + 3;
        if (j < end && tokens[j].text == "+" && j + 2 < end && tokens[j + 1].text == "MASK") j += 3;
        size_t stop = j;
        while (stop < end && tokens[stop].text != "+") ++stop;
        for (const Rect& rect : polygonAt(tokens, j, stop)) via.shapes.push_back({layer, rect});
        i = stop;
      } else {
        lex_.fail(tokens[i + 1], "unsupported via option '" + std::string(option) + "' in " + via.name);
      }
    }
    if (generated) {
      if (rule.cutLayer < 0) lex_.fail(dash, "generated via " + via.name + " has no LAYERS");
      via.shapes = expandGeneratedVia(rule);
    }
    if (!classifyViaLayers(tech_, via)) lex_.fail(dash, "via " + via.name + " has no cut between two layers");

    auto existing = tech_.viaByName.find(via.name);
    if (existing != tech_.viaByName.end()) {
      const ViaDef& known = tech_.vias[size_t(existing->second)];
      bool same = known.shapes.size() == via.shapes.size();
      for (size_t k = 0; same && k < via.shapes.size(); ++k)
        same = known.shapes[k].layer == via.shapes[k].layer && known.shapes[k].rect == via.shapes[k].rect;
      if (!same) lex_.fail(dash, "via " + via.name + " differs from the definition already read");
      return;
    }
    tech_.viaByName[via.name] = int(tech_.vias.size());
    tech_.vias.push_back(std::move(via));
  }

  // FILLS AND BLOCKAGES

  void readFill(const std::vector<Token>& tokens, const Token& dash) {
    size_t end = tokens.size() - 1;
    if (end < 2) lex_.fail(dash, "incomplete fill");
    if (tokens[0].text == "LAYER") {
      int layer = layerOf(tokens[1]);
      size_t i = 2;
      while (i < end) {
        std::string_view text = tokens[i].text;
        if (text == "+") {
          if (i + 1 < end && tokens[i + 1].text == "MASK") {
            i += 3;
          } else {
            i += 2;  // + OPC
          }
        } else if (text == "RECT") {
          std::vector<Point> points = readPoints(tokens, i + 1, std::min(end, i + 9));
          if (points.size() != 2) lex_.fail(tokens[i], "fill RECT needs two points");
          design_.fills.push_back({layer, {std::min(points[0].x, points[1].x), std::min(points[0].y, points[1].y),
                                           std::max(points[0].x, points[1].x), std::max(points[0].y, points[1].y)}});
          i += 9;
        } else if (text == "POLYGON") {
          size_t stop = i + 1;
          while (stop < end && tokens[stop].text != "RECT" && tokens[stop].text != "POLYGON" &&
                 tokens[stop].text != "+")
            ++stop;
          for (const Rect& rect : polygonAt(tokens, i + 1, stop)) design_.fills.push_back({layer, rect});
          i = stop;
        } else {
          lex_.fail(tokens[i], "unexpected '" + std::string(text) + "' in fill");
        }
      }
    } else if (tokens[0].text == "VIA") {
      int via = viaOf(tokens[1]);
      size_t i = 2;
      while (i < end && tokens[i].text == "+") i += tokens[i + 1].text == "MASK" ? 3 : 2;
      for (const Point& point : readPoints(tokens, i, end))
        for (const ViaShape& shape : tech_.vias[size_t(via)].shapes)
          design_.fills.push_back({shape.layer, shape.rect.shifted(point.x, point.y)});
    } else {
      lex_.fail(tokens[0], "expected LAYER or VIA in fill");
    }
  }

  void readBlockage(const std::vector<Token>& tokens, const Token& dash) {
    size_t end = tokens.size() - 1;
    if (end < 1) lex_.fail(dash, "incomplete blockage");
    int layer = -1;
    size_t i = 1;
    if (tokens[0].text == "LAYER") {
      layer = layerOf(tokens[1]);
      i = 2;
    } else if (tokens[0].text != "PLACEMENT") {
      lex_.fail(tokens[0], "expected LAYER or PLACEMENT in blockage");
    }
    while (i < end) {
      std::string_view text = tokens[i].text;
      if (text == "RECT") {
        std::vector<Point> points = readPoints(tokens, i + 1, std::min(end, i + 9));
        if (points.size() != 2) lex_.fail(tokens[i], "blockage RECT needs two points");
        design_.blockages.push_back({layer, {std::min(points[0].x, points[1].x), std::min(points[0].y, points[1].y),
                                             std::max(points[0].x, points[1].x), std::max(points[0].y, points[1].y)}});
        i += 9;
      } else if (text == "POLYGON") {
        size_t stop = i + 1;
        while (stop < end && tokens[stop].text != "RECT" && tokens[stop].text != "POLYGON") ++stop;
        for (const Rect& rect : polygonAt(tokens, i + 1, stop)) design_.blockages.push_back({layer, rect});
        i = stop;
      } else if (text == "+") {
        std::string_view option = i + 1 < end ? tokens[i + 1].text : std::string_view();
        bool valued = option == "COMPONENT" || option == "SPACING" || option == "DESIGNRULEWIDTH" ||
                      option == "MASK" || option == "PARTIAL";
        i += valued ? 3 : 2;
      } else {
        lex_.fail(tokens[i], "unexpected '" + std::string(text) + "' in blockage");
      }
    }
  }

  void readNondefaultRule(const std::vector<Token>& tokens, const Token& dash) {
    size_t end = tokens.size() - 1;
    if (end < 1) lex_.fail(dash, "nondefault rule needs a name");
    std::map<int, RuleLayer>& layers = rules_[std::string(tokens[0].text)];
    size_t i = 1;
    while (i < end) {
      if (tokens[i].text == "+" && i + 1 < end && tokens[i + 1].text == "LAYER") {
        int layer = layerOf(tokens[i + 2]);
        RuleLayer& entry = layers[layer];
        i += 3;
        while (i < end && tokens[i].text != "+") {
          if (tokens[i].text == "WIDTH") entry.width = integerOf(tokens[i + 1], "width");
          if (tokens[i].text == "WIREEXT") entry.wireExtension = integerOf(tokens[i + 1], "wire extension");
          i += 2;
        }
      } else {
        i = skipOption(tokens, i + 1, end);
      }
    }
  }

  // FINISH

  void finish() {
    // Regular nets come first, so net indices of regular nets follow the NETS section
    for (size_t i = 0; i < design_.nets.size(); ++i)
      if (!design_.netByName.count(design_.nets[i].name)) design_.netByName[design_.nets[i].name] = int(i);
    size_t firstSpecial = design_.nets.size();
    for (Net& net : specialNets_) {
      int index = int(design_.nets.size());
      if (!design_.netByName.count(net.name)) design_.netByName[net.name] = index;
      design_.nets.push_back(std::move(net));
    }

    // ( * pin ) connects that pin of every component whose master has it
    for (const WildcardPin& wildcard : wildcardPins_) {
      Net& net = design_.nets[wildcard.special ? firstSpecial + wildcard.net : wildcard.net];
      for (size_t c = 0; c < design_.components.size(); ++c) {
        const Macro& master = tech_.macros[size_t(design_.components[c].macro)];
        if (master.pinIndex(wildcard.pin) >= 0) net.pins.push_back({int(c), wildcard.pin});
      }
    }

    for (size_t i = 0; i < design_.components.size(); ++i) design_.componentByName[design_.components[i].name] = int(i);
  }

  Lexer& lex_;
  Technology& tech_;
  Design& design_;
  size_t statementStart_ = 0;
  std::string currentSection_;
  bool ended_ = false;
  std::vector<Token> tokens_;
  std::unordered_map<std::string, int> componentIndex_;
  std::vector<Net> specialNets_;
  struct WildcardPin {
    std::string pin;
    bool special = false;
    size_t net = 0;
  };
  std::vector<WildcardPin> wildcardPins_;
  std::map<std::string, std::map<int, RuleLayer>> rules_;
};

}  // namespace

Net readNetRouting(const Technology& tech, const std::string& name, const std::string& routing) {
  std::string text = "- " + name + " " + routing + " ;\n";
  Lexer lexer(text, "wiring of " + name);
  Design design;
  // The reader changes the technology only for a VIAS section, which a lone statement does not have.
  DefReader reader(lexer, const_cast<Technology&>(tech), design);
  return reader.readLoneNet();
}

void readDef(const std::string& path, Technology& tech, Design& design) {
  design = Design();
  design.dbuPerMicron = tech.dbuPerMicron;
  std::string text = readWholeFile(path);
  Lexer lexer(text, path);
  DefReader reader(lexer, tech, design);
  reader.read();
}

}  // namespace lihir
